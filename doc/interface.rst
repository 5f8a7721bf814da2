Shiyan-EKF interface specification
==================================

This document gives everything that is seen at the ports of ``ekf_engine`` and ``ekf_tile``.
It is written so that you can verify the engine from it. Every stream is valid/ready, and a
transfer happens at a rising edge of ``clk`` where both are high. Once ``res_valid`` or
``cov_rsp_valid`` is high, it stays high with its data unchanged until the word is taken, except
in a reset. A 64-bit word that carries two floats holds the even-indexed one in bits 31:0 and the
odd-indexed one in bits 63:32.

Top level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 1,111 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low (see Reset)
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable (0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - north, south
     - scan chains, 0 to 7 on the north edge and 8 to 15 on the south edge
   * - ``meas_valid``, ``meas_ready``, ``meas_data``, ``meas_first``
     - in, out, in, in
     - 1, 1, 64, 1
     - west
     - configuration and measurement packets, ``meas_first`` set on a header word
   * - ``res_valid``, ``res_ready``, ``res_data``, ``res_first``
     - out, in, out, out
     - 1, 1, 64, 1
     - east
     - result packets, ``res_first`` set on a status word
   * - ``cov_req_valid``, ``cov_req_ready``
     - in, out
     - 1, 1
     - north
     - covariance request handshake
   * - ``cov_req_write``, ``cov_req_addr``, ``cov_req_data``
     - in
     - 1, 11, 64
     - north
     - write (1) or read (0), word address, write data
   * - ``cov_rsp_valid``, ``cov_rsp_ready``, ``cov_rsp_data``
     - out, in, out
     - 1, 1, 64
     - north
     - read data

Every input feeds a register and every output comes from a register, except that
``meas_ready``, ``cov_req_ready``, ``res_valid`` and ``cov_rsp_valid`` are each ANDed with the
synchronized reset at the port.

Measurement stream
------------------

A packet starts with a header word, which the tracker marks by setting ``meas_first``. Bits
63:60 of the header give the packet's type, and other header bits are reserved and ignored.
Where the front end expects a header, it takes a beat with ``meas_first`` low and discards it.
After a reset of the engine alone, the rest of a packet that the tracker had begun is
therefore dropped, and the next flagged beat starts a packet. Inside a packet ``meas_first``
is not read, and every beat is taken as the packet's next word.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Words after the header
   * - 1
     - configuration
     - 4
   * - 2
     - measurement
     - 4n + 4, with n from the stored configuration
   * - other
     - none: the header word is discarded and nothing else happens
     - 0

Configuration packet
   The header holds n in bits 6:0 and m in bits 11:8. The four payload words are
   (R0, R1), (R2, R3), (R4, R5), (R6, R7), the diagonal of R. The configuration is stored as
   received and is checked when a measurement packet starts. It applies from the next
   measurement packet. After reset the stored configuration is n = 0, m = 0.

Measurement packet
   After the header come four words for each column k = 0 to n-1, namely (H[0][k], H[1][k]),
   (H[2][k], H[3][k]), (H[4][k], H[5][k]) and (H[6][k], H[7][k]), and then the four words
   (y0, y1), (y2, y3), (y4, y5), (y6, y7). Rows m to 7 of H and y are ignored. The packet is
   consumed in full even when the configuration is out of range, with n up to 127 columns.

``meas_ready`` is high where a header is expected, and during a packet's payload whenever the
front end can take the word. The last three words of a packet (of a configuration packet's
payload, or of a measurement packet's residuals) are each taken at the first edge that offers
them. From a measurement packet's last beat it is low until the trailer word of that batch's
result packet has been taken, and the next header can be taken from the third edge after the
trailer's. A configuration packet sent during a batch therefore waits and then applies from the
next measurement packet. It is also low where a header is expected while P is claimed on the
covariance port.

Result stream
-------------

Each measurement packet gives one result packet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Contents
   * - status
     - bits 3:0 status code, 11:8 m, 22:16 n (as configured), 47:32 batch number, 63:60 = 0xA
   * - dx
     - ceil(n/2) words (dx[0], dx[1]), (dx[2], dx[3]), and so on, when n is in 1 to 88; none
       otherwise. For an odd n the high half of the last word is +0. All zero for a status
       other than OK.
   * - trailer
     - bit 0 set when an element of P in a real position (row and column below n) written
       by step 7 is NaN or infinite, bits 47:32 batch number, 63:60 = 0xB

Reserved bits are zero. ``res_first`` is high with the status word and low with the dx and
trailer words. The batch number counts measurement packets since reset, from 0, modulo 2^16.
The status and dx words are sent once steps 1 to 6 are done and may leave while step 7 runs.
The trailer follows the last P write of the batch, or comes right after dx for a batch that
ends with an error. Back-pressure on ``res_ready`` never stalls the computation. It holds off
the next packet instead, since ``meas_ready`` stays low until the trailer has been taken. The
covariance port is served during that wait, so a state manager that takes the result only
after a propagation has used P does not hang the engine.

A reset drops a result packet that has not been sent in full. The next packet starts with
``res_first`` set, so the receiver must drop an unfinished packet when it sees a flagged word.

Status codes
------------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - OK
     - the update was applied
   * - 1
     - BAD_CONFIG
     - n outside 1 to 88, m outside 1 to 8, or R[i] (i < m) NaN, infinite or negative
   * - 2
     - BAD_INPUT
     - H[i][k] (i < m, k < n) or y[i] (i < m) NaN or infinite
   * - 3
     - BAD_PIVOT
     - a pivot of the Cholesky factorization not finite or not above zero
   * - 4
     - NONFINITE
     - a NaN or infinity in S, r, K^T, D or dx

When several apply, the lowest code is reported. Every code except OK leaves P unchanged and
sends a zero correction. The conditions are defined exactly in the specification, section
Batch status.

Covariance port
---------------

A request reads or writes one 64-bit word of P. A read gives one response word and a write
gives none. Requests are served in order and one at a time. After a request is taken, the next
can be taken at the third edge at the earliest, or at the second after a write to an address
from 2,024 to 2,047. ``cov_req_ready`` is low while a response waits on ``cov_rsp_`` or a read
is in flight.

The address is 8t + w for word w of tile t, so address bits 10:3 give t and bits 2:0 give w.
Word w holds row w div 2 and columns 2(w mod 2) and 2(w mod 2)+1 of the tile. Tile (a, b),
a >= b, has t = a(a+1)/2 + b.

.. list-table::
   :header-rows: 1

   * - Address
     - Read
     - Write
   * - 0 to 2,023
     - the stored word, also for tiles past the current n
     - stores the word
   * - 2,024 to 2,046
     - zero
     - ignored
   * - 2,047
     - zero
     - bit 0 set claims P, bit 0 clear releases it, other bits ignored

The port is served only between batches. ``cov_req_ready`` is low from the edge after the
first measurement beat is accepted until the batch ends. A request can be taken again from the
edge after the one at which the batch's trailer word is first offered when the result words are
taken as they are offered (holding the result does not delay this), and for a batch that ends
with an error, from the third edge after its status word is first offered. For a batch that
waits on the claim, no request is taken after the releasing write until the batch ends.

A request accepted at the same edge as the first measurement beat is still carried out. Its bank
access completes before the batch's first P access, and a read's response may then wait on
``cov_rsp_ready`` without delaying the batch, so a write is visible to that batch and a read
returns the value from before the batch.

Claiming P
   A propagation that reads all of P and writes it back must not be interleaved with a
   batch. The propagation block therefore claims P with a write of 1 to address 2,047 before
   its first access and releases it with a write of 0 after its last. While P is claimed no
   packet header is accepted on the measurement stream, and the port stays open. A claim is
   taken only between batches, since the port is closed during a batch. A measurement packet
   whose header is accepted at the same edge as the claiming write, or at the edge after it,
   is taken, but its batch waits before its first P access until the release, and the port
   stays open until then. From the second edge after the claiming write, ``meas_ready`` is low
   where a header is expected, and a header is taken again from the second edge after the
   releasing write. Claiming a claimed P and releasing a free one change nothing. Reset
   releases P.

Reset
-----

``rst_n`` may fall and rise at any time. It must stay low across at least two rising edges of
``clk``, which must run meanwhile. The sequencer, the factor unit, the data path and the tiles
enter reset as soon as ``rst_n`` falls. The three port units (front end, result stream and
covariance port) each pass both the fall and the rise of ``rst_n`` through a two-flop
synchronizer without an asynchronous clear, which also gates their ready and valid outputs, so
every port output changes only at a rising edge of ``clk``, also when ``rst_n`` falls.

Let E1 be the first rising edge at which ``rst_n`` is sampled low, and E2 and E3 the two rising
edges after it. The port units' synchronized reset asserts at E2. From E2 on, ``meas_ready`` and
``cov_req_ready`` are low and ``res_valid`` and ``cov_rsp_valid`` are low, so no transfer is
accepted at E3 or later, and the port units apply the reset at E3. Transfers at E1 and E2 are
taken by the port units and then dropped with everything else in flight. Whether a covariance
write taken at E1 or E2 reaches P is not specified. All synchronized resets release at the
second rising edge after ``rst_n`` rises, the units leave reset one edge later, and the ports
accept transfers from the third rising edge after ``rst_n`` rises. Each port unit has a
synchronizer of its own, so where ``rst_n`` changes close to an edge, these edges may differ by
one between the ports.

A reset returns every unit to idle. It drops the stored configuration (n = 0, m = 0), the
batch number, a claim of P, a packet or batch in progress, and any result or response not yet
taken. It does not
clear the SRAMs, so P keeps its contents, apart from the words that a batch interrupted in
step 7 has already written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a covariance request and the first measurement beat at the same edge
     - the request completes first and is seen by the batch
   * - a covariance request during a batch
     - waits with ``cov_req_ready`` low until the batch ends
   * - a configuration packet during a batch
     - waits with ``meas_ready`` low, then applies from the next measurement packet
   * - the next measurement packet during a batch
     - waits with ``meas_ready`` low until the batch ends
   * - a result packet not yet taken in full when the next packet is offered
     - the next header waits with ``meas_ready`` low until the trailer is taken, and the
       covariance port is served meanwhile
   * - a claiming write to address 2,047 and a packet header at the same edge, or the header
       one edge later
     - both are taken, and the batch waits before its first P access until the release
   * - a packet header offered while P is claimed
     - waits with ``meas_ready`` low until the release
   * - reset during any transfer
     - a transfer from the third edge at which ``rst_n`` is low on is not accepted, and a
       packet, response or result not yet finished is dropped
   * - the first beat offered after a reset is a payload word of an interrupted packet
     - it is taken and discarded, as is every beat up to the next one with ``meas_first`` set

Tile ports
----------

All ports of ``ekf_tile`` are on its spine-facing edge, and every input and output is
registered inside the tile. ``rst_n`` is synchronous, active low, and comes from the top's
synchronizer through registers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - clock, synchronous reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two scan chains
   * - ``xbar_valid``, ``xbar_transpose``, ``xbar_data``
     - in
     - 1, 1, 64
     - P word from the crossbar, with its transpose bit
   * - ``bcast_valid``, ``bcast_data``
     - in
     - 1, 256
     - broadcast beat of four 64-bit lanes (lane l is bits 64l+63 to 64l)
   * - ``cmd_valid``, ``cmd_op``, ``cmd_arg``
     - in
     - 1, 2, 20
     - one command a cycle
   * - ``cmd_stall``
     - in
     - 1
     - pauses the lanes
   * - ``wb_valid``, ``wb_data``
     - out
     - 1, 64
     - current drain word
   * - ``wb_grant``
     - in
     - 1
     - the top takes a drain word

A command and the data it captures sit in the tile's input registers in the same cycle. A
LOAD_BUS takes effect only with ``bcast_valid`` high in that cycle, and a LOAD_P only with
``xbar_valid`` high, and the tile asserts that each load comes with its data.

Tile operands
-------------

The operand registers A and B hold eight floats each, and the P register sixteen. Each is
double-buffered, with a load side that commands fill and a compute side that the lanes read.
A slot is one 64-bit word of a register, two floats. Slots A0 to A3 hold A[0..7], B0 to B3
hold B[0..7], and P0 to P7 hold P[0..15]. P[e] is element (e div 4, e mod 4) of a 4x4 tile,
or element (e div 2, e mod 2) of eight rows by two columns. The accumulator has 18 elements.

Tile commands
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - ``cmd_op``
     - Command
     - Fields of ``cmd_arg``
   * - 0
     - NOP
     - none
   * - 1
     - LOAD_BUS
     - for lane l: bit 4l+3 enables it, bits 4l+2 to 4l give its slot (0 to 3 for A0 to A3,
       4 to 7 for B0 to B3). Bit 16 set: the codes 0 to 7 name P0 to P7 instead. Bits 19:17
       are zero.
   * - 2
     - LOAD_P
     - bits 2:0 the P slot for ``xbar_data``; bits 5:3 valid rows vr and bits 8:6 valid
       columns vc (0 to 4). With ``xbar_transpose`` set, the word's two floats (row r',
       columns c' and c'+1 of the stored tile) go to row c' and row c'+1 of column r'. An
       element in a row at vr or beyond or a column at vc or beyond is written as +0.
   * - 3
     - STEP
     - one k-step, fields below

.. list-table:: STEP fields
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - 1:0
     - shape: 0 COL, 1 COLX, 2 JOS
   * - 2
     - first: the first multiply-add of every element adds the initial value instead of acc
   * - 3
     - initial value: 0 gives +0, 1 gives P[e] from the compute side (elements 16 and 17
       start at +0)
   * - 4
     - last: when every multiply-add of the step has finished, the accumulator moves into the
       drain register
   * - 6:5
     - B operand in COL and COLX: 0 takes B_c = P[4 prow + 2 phalf + c], 1 takes
       B_c = B[c], 2 takes B_c = B[2c + par]
   * - 8:7, 9, 10
     - prow, phalf, par
   * - 11
     - diag: the mirrored order in JOS for elements with c > r
   * - 12, 13, 14
     - swap A, B or P: before the step the load side becomes the compute side
   * - 15
     - ypar: in COLX the row-8 operand is B[4 + ypar]

.. list-table:: Multiply-adds of one k-step
   :header-rows: 1
   :widths: 14 86

   * - Shape
     - Element e and its updates
   * - COL
     - e = 2i + c, i = 0 to 7, c = 0 to 1: acc[e] = fma(A[i], B_c, acc[e])
   * - COLX
     - as COL for e < 16, and acc[16 + c] = fma(B[4 + ypar], B_c, acc[16 + c])
   * - JOS
     - e = 4r + c: acc[e] = fma(-A[r], B[4+c], acc[e]), then acc[e] = fma(-A[4+r], B[c],
       acc[e]). With diag set, B is read from A (the tile's two blocks are the same), and for
       c > r the two are done in the opposite order.

In cycle s of a step, lane l issues element s LANES + l. COL takes ceil(16/LANES) cycles,
COLX ceil(18/LANES) and JOS 2 ceil(16/LANES), the first multiply-adds of all sixteen elements
before the second ones. The next STEP may arrive in the cycle after the last issue cycle of
the current one. While ``cmd_stall`` is high the lanes issue nothing, and the step resumes
where it stopped. Loads still happen.

Drain
-----

On a step marked last, once its final results are written, the accumulator copies into the
drain register in one cycle. Without stalls, a last STEP that sits in the input registers in
cycle s gives ``wb_valid`` in cycle s + T + 9, where T is the step's issue time, so the earliest
useful grant is in cycle s + T + 8. A new copy may happen at the same edge that takes the last
word of the previous drain. The drain offers words w = 0 to 7, (acc[2w], acc[2w+1]), and for
COLX a ninth word (acc[16], acc[17]), on the output registers ``wb_valid`` and ``wb_data``.
The tile registers ``wb_grant``. In a cycle in which the registered grant and ``wb_valid``
are both high, the word on ``wb_data`` is taken, and the output registers show the next word
in the following cycle, or ``wb_valid`` falls after the last. A grant given by the top in
cycle g therefore takes the word shown in cycle g+1. The top grants only words that exist,
and it never lets a new drain copy overwrite words not yet taken.
