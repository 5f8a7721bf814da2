Shiyan-EKF engine specification
===============================

Shiyan-EKF applies one extended Kalman filter measurement batch to the covariance P of an
n-state filter (n up to 88) with m stacked measurement rows (m up to 8). It is an ASAP7 hard
macro clocked at 900 MHz (1,111 ps). The top level ``ekf_engine`` owns twelve SRAM banks, the
packet front end, the crossbar, the broadcast bus, the factor unit and the sequencer. Eight
copies of the hardened partition ``ekf_tile`` hold the multiply-add lanes and contain no
memory. The ports, packets and address map are given in the interface specification. This
document gives the arithmetic, the order of every computation, the schedule, the clocking and
the floorplan.

Arithmetic
----------

Every operation is binary32 with round to nearest, ties to even. You can rely on the
following rules, which the reference model and the RTL share bit for bit.

* An input whose exponent field is zero is replaced by a zero of the same sign before use.
* A result is rounded to 24 significant bits with an unbounded exponent first. If the
  rounded magnitude is below 2^-126, the result is a zero with the sign of the exact result.
  A value just below 2^-126 that rounds up to 2^-126 is kept.
* A rounded magnitude of 2^128 or more gives an infinity of the result's sign.
* Every NaN result is the canonical quiet NaN ``0x7FC00000``. NaN payloads are never
  propagated. inf x 0 and inf - inf in a multiply-add, 0/0, inf/inf and the square root of a
  negative number other than -0 give this NaN, and so does any NaN input.
* fma(a, b, c) = round(a b + c) with one rounding. The product's sign is the exclusive or of
  the operands' signs, zero products included. An exact zero sum is +0, except when the
  product and c are both negative zeros, which gives -0.
* A multiply is fma(a, b, -0) and an add is fma(a, 1.0, b). A negation flips the sign and is
  exact.
* Divide and square root are correctly rounded. x/0 is an infinity for a finite nonzero x,
  x/inf is a signed zero, and sqrt(-0) is -0.

The multiply-add unit ``ekf_fma`` has a latency of exactly five cycles and accepts a new
operation every cycle. The divide and square-root unit ``ekf_divsqrt`` retires two quotient
bits a cycle (radix 4) and takes at most 16 cycles. The engine only divides 1.0 by a pivot.

Storage and padding
-------------------

The state dimension is padded to whole 4x4 tiles. With nb = ceil(n/4) blocks, the padded
width is nc = 4 nb columns, or np = nc/2 column pairs. Matrices with m rows are always
processed as 8 rows. Rows m to 7 of H and y are +0, and R[i] is taken as 1.0 for i >= m.

P is stored as its lower triangle in 4x4 tiles. Tile (a, b) with a >= b has index
t = a(a+1)/2 + b and sits in P bank t mod 8 at words 8(t div 8) to 8(t div 8)+7. Word w holds
row w div 2 and columns 2(w mod 2) and 2(w mod 2)+1, with the even column in the low 32 bits.
Diagonal tiles hold all 16 elements. At n = 88 the 253 tiles fill 2,024 of the 2,048 words,
and no bank holds more than 32 tiles.

Any element of P with a row or column at n or beyond is padding. Every operand that is
padding is +0 in every step, and step 7 leaves +0 in every padding element of the tiles it
updates.

The four buffer banks hold the batch's other matrices. The row-word layout keeps two
adjacent columns of one row in a word, and the column-word layout two adjacent rows of one
column.

.. list-table::
   :header-rows: 1

   * - Contents
     - Banks
     - Layout
     - Words
   * - H (while steps 1 and 2 run)
     - H/K, bank q div 2
     - column word (H[2q][k], H[2q+1][k]) at address 2k + (q mod 2)
     - 0 to 175
   * - K^T (from step 4, over H)
     - H/K, bank p mod 2
     - row word (K^T[i][2p], K^T[i][2p+1]) at address 22 i + p div 2
     - 0 to 175
   * - HP, then D in place
     - D, bank p mod 2
     - row word, as K^T
     - 0 to 175
   * - N = -1/2 S
     - H/K, bank q div 2
     - column word (N[2q][j], N[2q+1][j]) at address 176 + 2j + (q mod 2)
     - 176 to 191
   * - dx
     - H/K, bank p mod 2
     - (dx[2p], dx[2p+1]) at address 192 + p div 2
     - 192 to 213

The H layout is the measurement packet's own word order, so the front end writes each beat
of H straight into one bank.

Order of computation
--------------------

Every sum below is a single chain of multiply-adds that starts from the stated value and runs
in the stated order. Padding steps are executed with +0 operands, so k runs over all nc
columns and j over all 8 rows. Because the order is fixed, the schedule never changes a
result.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Result and chain
     - Multiply-adds at m = 8, n = 88
   * - 1
     - HP[i][c]: acc = fma(H[i][k], P[k][c], acc) for k = 0 to nc-1, from +0. P[k][c] is
       read as stored: from the tile that holds it, or for k < c in two different blocks,
       from the stored P[c][k]. Inside a diagonal tile both halves are read as stored.
     - 61,952
   * - 2
     - S[i][j], i >= j: acc = fma(H[j][k], HP[i][k], acc) for k = 0 to nc-1, from +0. R is
       added once, by the first line of the factor unit's program.
     - 3,168 of the lower triangle (the tiles form all 64)
   * - 3
     - The factor unit's program (next section) gives N = -1/2 S, the Cholesky factor L,
       r_j = 1/L[j][j], W = L^-1 and Sinv = W^T W.
     - 424, with 8 roots and 8 divides
   * - 4
     - K^T[i][c]: acc = fma(Sinv[i][j], HP[j][c], acc) for j = 0 to 7, from +0.
     - 5,632
   * - 5
     - D[i][c]: acc = fma(N[i][j], K^T[j][c], acc) for j = 0 to 7, starting from HP[i][c].
     - 5,632
   * - 6
     - dx[c]: acc = fma(y[j], K^T[j][c], acc) for j = 0 to 7, from +0.
     - 704
   * - 7
     - P[R][C] for R >= C: starting from P[R][C], for k = 0 to 7,
       acc = fma(-K^T[k][R], D[k][C], acc), then acc = fma(-D[k][R], K^T[k][C], acc).
     - 64,768

Step 7 equals the Joseph form (I - KH) P (I - KH)^T + K R K^T, because K S K^T is folded
into D = HP - 1/2 S K^T. In a diagonal tile (a = b), an element above the diagonal (c > r)
does the two multiply-adds of each k in the opposite order. Its products are then exactly
those of its mirror element in the same order, so both halves stay bit-identical.

Factor unit program
-------------------

The factor unit holds an array X of the 36 lower-triangle elements, which holds S, then L,
then Sinv, an array W of 36 elements, and the eight reciprocals r. Its values are defined by
the following program, with the chains in the order written. The issue order interleaves
independent chains and overlaps W with the Cholesky factorization where the data allow. It
is generated, together with the simulated cycle count, by ``model/factor_program.py``.

.. code-block:: text

   for i in 0..7:            X[i][i] = fma(X[i][i], 1.0, R[i])
   for j in 0..7, i in j..7: N[i][j] = fma(X[i][j], -0.5, -0)
   for j in 0..7:
       check X[j][j] is finite and above zero, else stop with BAD_PIVOT
       X[j][j] = sqrt(X[j][j])
       r[j]    = div(1.0, X[j][j])
       for i in j+1..7:             X[i][j] = fma(X[i][j], r[j], -0)
       for i in j+1..7, k in j+1..i: X[i][k] = fma(-X[i][j], X[k][j], X[i][k])
   for i in 0..7:
       W[i][i] = r[i]
       for j in 0..i-1:
           t = fma(X[i][j], W[j][j], -0)
           for k in j+1..i-1: t = fma(X[i][k], W[k][j], t)
           W[i][j] = fma(-r[i], t, -0)
   for j in 0..7, i in j..7:
       a = fma(W[i][i], W[i][j], -0)
       for k in i+1..7: a = fma(W[k][i], W[k][j], a)
       X[i][j] = a

For j > i, steps 4 and 5 use Sinv[j][i] and N[j][i].

Only the factor unit divides. The solve of step 4 multiplies by Sinv, which is formed from
the correctly rounded reciprocals.

Batch status
------------

A batch ends with the first status in this list that applies. With any status other than
OK, the correction dx is sent as zeros and P is left unchanged.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Condition
   * - 0
     - OK
     - none of the below
   * - 1
     - BAD_CONFIG
     - n outside 1 to 88, m outside 1 to 8, or R[i] for i < m NaN, infinite or negative
       (-0 is accepted, and so is a negative R with a zero exponent field, which is flushed to
       -0)
   * - 2
     - BAD_INPUT
     - H[i][k] for i < m, k < n, or y[i] for i < m, NaN or infinite
   * - 3
     - BAD_PIVOT
     - a pivot X[j][j], padding rows included, not finite or not above zero just before its
       square root; the factor unit stops there
   * - 4
     - NONFINITE
     - a NaN or infinity in S (the 36 elements with i >= j) after R is added, in any r_j, or
       in any word of K^T, D or dx, padding included

Codes 1 and 2 are known at the end of the measurement packet. The engine may already have
started step 1 and then abandons the batch. A value that is not finite in P after step 7 does
not change the status. It sets the flag in the trailer word.

Tile
----

Each tile has LANES multiply-add lanes (a parameter from 1 to 3), an 18-element accumulator
with an 18-element drain register, and three double-buffered operand registers: A and B of
eight floats each and a 16-float P register. The sequencer drives each tile by commands that
load operands from the crossbar or the broadcast bus and run one k-step at a time. A k-step
updates every accumulator element once (twice in step 7), and lane l in cycle s of the step
updates element s LANES + l. The command set is given in the interface specification.

.. list-table::
   :header-rows: 1

   * - Shape
     - Used in
     - Elements
     - Cycles a k-step at LANES = 2
   * - COL, 8 rows by 2 columns
     - steps 1, 2 and 4
     - 16
     - 8
   * - COLX, 9 rows by 2 columns
     - steps 5 and 6 together (row 8 is dx)
     - 18
     - 9
   * - JOS, a 4x4 tile of P
     - step 7
     - 16, two multiply-adds each
     - 16

An element is revisited at the earliest six cycles after it was issued (at LANES = 3), which
covers the five-cycle latency of the multiply-add, so the tile needs no bypass.

Schedule
--------

The eight tiles work in lock step on jobs. A job is one pass of k-steps on one tile that
ends by moving the accumulator into the drain register, from which the words go to the banks
or to the factor unit while the next job runs.

Phase A, steps 1 and 2
   HP is formed in jobs of one column pair. Pair p runs on tile p mod 8 in round p div 8, so
   n = 88 takes six rounds of 88 k-steps. In every k-step all tiles take the same H column
   from the H/K banks. Every four k-steps each tile takes the P tile that holds its rows
   k to k+3 and its columns, through the crossbar. Tiles 2s and 2s+1 use the same P tile,
   which the crossbar sends to both. An HP k-step for column k waits until the front end has
   written column k, which is how a measurement stream that runs dry stalls the tiles. S is
   formed in four jobs of two S rows on tiles 4 to 7. At n = 88 those tiles have no HP job in
   the last round, so they form S in that round, in k order, up to the columns that the
   earlier rounds have finished, and complete the last eight k-steps after the round ends.
   This overlap is used whenever the last round leaves tiles 4 to 7 free and phase A has at
   least three rounds. Otherwise S follows the last round.
Phase B, step 3
   The factor unit runs its program while the tiles are idle. It writes N into the H/K
   banks' spare words and keeps Sinv in its registers for the broadcast.
Phase C, steps 4 to 6
   The np K^T jobs and then the np D jobs are dealt in order to tiles 0 to 7, eight jobs a
   wave, 88 jobs at n = 88. A D job of pair p starts from the HP words of its pair and needs
   that pair's K^T words to be written first. Its ninth accumulator row forms dx.
Phase D, step 7
   Each round takes eight consecutive tile indices, which lie in eight different P banks, so
   tile i reads and writes only bank i. Each tile keeps its P tile in the accumulator for all
   eight values of k. For each k the bus carries one beat for each block row that the
   round's tiles touch (at most nine), with four floats of K^T and four of D.

The correction sits in the H/K banks until it is sent. The front end accepts the next packet
only after the previous result packet's trailer has been taken, so step 6 never finds an
unsent correction there, and the sequencer asserts this.

The batch time runs from the first accepted beat of a measurement packet to the last P write
of its update. The target is at most 10,000 cycles at m = 8, n = 88. The status word of such a
batch must be taken within 5,888 cycles of its first beat, with ``res_ready`` high, because the Joseph update that
follows takes 4,112 cycles of the schedule (32 rounds of 128 cycles and the last P write). The reference model's
estimate of this schedule (``model/ekf_schedule.py``) gives, phase by phase:

.. include:: schedule_estimate.rst

Data paths and the four-cycle bound
-----------------------------------

A bank word reaches a tile operand register exactly four clock edges after its address edge,
and no stage may be added.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - 0
     - SRAM address latch
     - address and enable from the bank control
   * - 1
     - spine register beside the destination tile
     - SRAM access, eight-way bank select, wire along the spine
   * - 2
     - crossbar output register at the tile's port edge, or the broadcast repeater register
       of the facing tile pair
     - short wire to the tile
   * - 3
     - tile input port register
     - port pin to the register
   * - 4
     - tile operand register
     - operand select, transposed placement of a P word

The crossbar sends a transpose bit with each P word, and the tile writes the two floats of a
transposed word at transposed positions, so a tile P[I][J] with I < J is served from the
stored tile (J, I) at no extra cycle. The tile command travels with its data through the
same registers. The RTL asserts the bound for every bank word that reaches a tile.

Clocks, resets and test
-----------------------

There is one clock, ``clk``, and one clock domain. In the core, ``rst_n`` is asserted
asynchronously and released through two-flop synchronizers, the wrapper ``ekf_reset_sync``. The
sequencer has one, and the factor unit, the data path and the tiles share one, so the core sees
the reset as soon as ``rst_n`` falls. Each port unit has a synchronizer of its own beside it,
the wrapper ``ekf_port_reset_sync``, which passes both the fall and the rise of ``rst_n``
through two flops without an asynchronous clear and also gates the unit's ready and valid
outputs. The ports therefore close in the same cycle as their units enter reset, and no port
output changes between clock edges. An asynchronous assertion there would let ``meas_ready``
fall inside the tracker's setup window. The synchronizers' flops stay out of the scan chains.
Every other flop has a synchronous reset or none, since no ASAP7 scan flop has an asynchronous
reset. The tiles register their reset once more at the port. Clock gates are the
wrapper ``ekf_clock_gate`` around an ASAP7 integrated clock gate, with its test enable on
``scan_en``. The accumulators, the operand and drain registers, the factor unit's registers
and idle units are gated.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clock period
   * - ``func``
     - ``scan_en`` = 0
     - 1,111 ps
   * - ``shift``
     - ``scan_en`` = 1
     - 10 ns

Scan flops are swapped in after the floorplan and stitched by location after the first
global placement. Each tile has two chains. Each top chain k enters chain k mod 2 of tile
k div 2 from ``scan_in[k]`` and then runs through a segment of top flops to ``scan_out[k]``, so
the top has sixteen chains of about 3,100 flops. The pins of chains 0 to 7 are on the north
edge, behind their tiles, and those of chains 8 to 15 on the south edge.
The synchronizer's flops stay out of the chains.

Floorplan
---------

The tile has one outline for all eight copies, about square, sized from the cell area of the
first synthesis at 62% utilization of cells and taps over the core, and routed on M1 to M6.
Its ports sit on M5 along the south edge, grouped from west to east as ``wb_``, ``xbar_``,
``clk`` and ``bcast_`` at the centre, then ``cmd_`` and scan. The two lanes sit side by side
with their multiplier arrays apart, the accumulator between them and the port registers in a
band along the south edge.

The top is a rectangle of 4:3, 360 x 270 um, with a spine 113.4 um tall between the tile
rows and 15.7 um margins beside the outer tiles. The four north tiles are placed R0 and the four south
tiles MX, so every tile's ports face the spine between the rows. Plain channels between tiles
are 8 um wide (10 um at most). The spine holds the twelve SRAMs upright in one row, in facing
pairs whose pin edges share an 8 um channel for the bank logic. From west to east the row
holds the H/K banks, P banks 0 to 3, the crossbar and factor unit, P banks 4 to 7 and the D
banks. The front end sits at the west end of the spine beside the ``meas_`` pins and the
result stream at the east end. The ``cov_`` pins sit on the north edge, spread over the three
channels, with their wires on M7 over the tiles. ``clk`` enters on the north edge over the
centre channel and runs down it to a trunk along the spine. The tree is balanced so that tile
registers, top registers and SRAM clock pins lie within 100 ps across both levels, which means
the tile clock pins are driven earlier than the top's registers by the tile's own insertion
delay. Signals stay on M1 to M7 in the top, and M8 and M9 carry power.

The power grid of the tile has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top has rails and M5 and M6 straps in the spine, M7 straps over the whole die that
drop onto the tiles' M6 pins, and M8 and M9 straps with the supply pins on M9. The static
IR-drop limit of 3% a rail is shared as 2.0% in the top and 1.0% in the tile, counting
1.5 mW for each SRAM.

Sizes and margins
-----------------

The main sizes follow from n = 88 and m = 8.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - P tiles, words
     - 253, 2,024
     - nb = 22 blocks, nb(nb+1)/2 tiles of 8 words
   * - P tiles a bank
     - at most 32
     - 253 tiles dealt by t mod 8
   * - H/K bank words used
     - 214 of 256
     - 176 for H or K^T (8 rows by 44 pairs over two banks), 16 for N, 22 for dx
   * - D bank words used
     - 176 of 256
     - HP, then D, as K^T
   * - multiply-adds a batch
     - 144,708
     - 61,952 + 5,632 + 5,632 + 5,632 + 704 + 64,768 in the tiles, with the full S blocks,
       plus 388 in the factor unit
   * - batch time at LANES = 2
     - 9,660 cycles
     - the model's estimate above, 3.4% under the 10,000-cycle target
   * - margin per k-step
     - 0.4 cycles
     - 340 spare cycles over 872 lock-step k-steps (528 in phase A, 88 in C, 256 in D)
   * - FMA revisit distance
     - 6 cycles or more
     - ceil(16/LANES) at LANES = 3, against a latency of 5

Each gap cycle between k-steps would cost about 870 cycles in a batch, which is why the
sequencer must issue every step in the cycle after the previous one ends.

The cell counts of each level are planned as below. The plan estimated the top's own logic at
17,000 cells and each tile at 24,000, about 209,000 in all. The first syntheses at LANES = 2
put the top's own logic at about 52,000 cells and the tile at about 20,200. The top's share grew
because the factor unit keeps W = L^-1 in registers beside S and L for the Sinv = W^T W
product and has its own multiply-add and divider, about 19,000 cells in all, and the sequencer
came to about 11,000 (run lanes-sizing). The engine in all stays within 3% of the planned
209,000 cells, so only the split between the levels moved, and the planned sizes were
corrected at RTL freeze. The sign-off limits set the top's ceiling at twice its corrected
estimate and the tile's at twice its plan estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 22 20

   * - Level
     - Plan estimate
     - Corrected at RTL freeze
     - Synthesized (logic cells)
     - Ceiling
   * - ``ekf_engine``, own logic
     - 17,000
     - 52,000
     - 51,928 (signoff-top-07)
     - 104,000
   * - ``ekf_tile``, each
     - 24,000
     - 20,000
     - 20,334 (signoff-tile-06)
     - 48,000
   * - engine in all
     - 209,000
     - 212,000
     - 214,600
     - none

The outline of each level is fixed at RTL freeze: the tile at most 5,800 um2 (5,797.3 um2 as
built, the 62% outline) and the top at most 97,200 um2 (360 x 270 um).

RTL freeze
----------

The RTL is frozen at commit 609a52f. A later change to ``rtl/`` needs a reason from a run
report, a design review finding or a failing test, which its commit message names and which
has a line in the run records.

Changes from the plan
---------------------

The plan in the architecture document was changed in these points, each for the reason
given.

* The solve of step 4 multiplies HP by Sinv = W^T W, which the factor unit forms from
  W = L^-1. The tiles then need one pass per column pair instead of two triangular solves,
  whose serial dependencies would leave the lanes idle.
* The step-5 operand is kept as N = -1/2 S in spare words of the H/K banks, where the D
  banks' ports are busy with HP reads and D writes in phase C.
* Steps 1, 2, 4 and 5 work on column pairs with all eight rows in one tile (shape COL), and
  the ninth row of the D job forms dx in the same pass. The accumulator and drain register
  therefore hold 18 elements.
* Step 2 runs on the tiles that are idle in the last HP round instead of being split over
  column ranges, so the factor unit adds no partial sums.
* The spine is 113.4 um tall instead of about 90 um, and the die 360 x 270 um instead of about
  330 x 248 um. Over the tiles no horizontal layer is free, so every wire between the west banks
  and tiles and the centre crosses the spine on M2, M4 and M6, and over the SRAM row on M6 alone.
  At 93 um about 3,000 nets met about 2,700 tracks there, and the detailed route could not
  finish (runs top-route-02 and top-route-03). The die keeps 4:3 by taking the extra width as
  margins beside the outer tiles, which also widens the centre region to 76 um.
* Each top scan chain passes through its tile's chain before the top's segment, so the tiles'
  scan inputs stay as the RTL connects them and each chain leaves the top from a top flop.
* Both packet streams carry a first-word flag (``meas_first``, ``res_first``). Without it a
  reset of the engine alone in mid-packet would leave the front end reading the tracker's next
  payload word as a header, and a receiver of a cut result packet would read the next status
  word as a correction.
* A write of 1 to covariance address 2,047 claims P and a write of 0 releases it. A batch could
  otherwise start halfway through a propagation's reads and writes of P.
* The next packet is accepted only after the previous result packet's trailer has been taken,
  in place of a wait at step 6. With the wait, a state manager that takes the result only
  after a propagation could hang the engine, because the covariance port stays closed while
  the next batch runs.
* The port units' reset synchronizers have no asynchronous clear. With an asynchronous
  assertion the ports' ready and valid outputs could fall between clock edges, inside the
  neighbours' setup windows. The core keeps its asynchronous assertion, which no port output
  sees.
