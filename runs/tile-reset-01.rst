tile-reset-01: P words written with their neighbour's value after a reset, and a short reset's assertion
========================================================================================================

Releases 2.2 and 3.1 carry two reset faults of the write-back, which releases 2.1 and 3.0 do not
have.

- A reset during the Joseph update could leave a word of P holding the new value of the word
  before it. The tiles enter reset as soon as ``rst_n`` falls: each registers its reset once more
  at the port and applies it at E2, which clears its drain's ``wb_valid`` and stops its output
  register ``wb_data``. The port transfer mend of 2.2 lets every other unit run up to and
  including E3, and the write-back writes each granted word two edges after its grant with
  ``write_data`` taken straight from ``wb_data``. The words granted last were therefore written
  after their tile had stopped, with the previous word still in its output register.
- After a reset of two or three low edges, ``g_granted_written`` in ``ekf_writeback.sv`` fired at
  R3. The units apply such a reset at E4 alone (R2), and the checks, which look two and three
  edges back to a grant, held off only while the present reset was low, so at R3 they looked
  back to a grant whose bank write the reset had cancelled.

The mend
--------

The change is ``eco/tile-reset.patch``, applied after ``eco/port-transfers.patch`` in the trees of
releases 2.3 and 3.2. The tiles keep their own synchronizer, and the write-back takes a tile's word
only while the tile still offers it:

- Each bank write carries ``write_valid``, the writing tile's ``wb_valid`` (for the H/K and D banks
  selected by the registered writer), and ``ekf_engine`` gates the bank's ``ce`` and ``we`` with it
  in a write-back slot. The slot itself stays taken, so the bank arbitration still runs from
  registers alone.
- An S word for the factor unit and the non-finite flags are taken only with the tile's
  ``wb_valid`` high.
- The three ``g_granted_written`` checks take the tiles' reset as an input and hold off until
  both resets have been high at every edge that they look back to (two for the bank and factor
  checks, three for the S word). No other assertion of the units looks back across an edge with
  ``$past``, apart from the crossbar and broadcast bounds in ``ekf_engine.sv``, which already held
  off for five edges after a reset, and the write-back's ``drain_free`` check, whose next state
  already takes the reset.

The tiles' drain drops ``wb_valid`` and stops ``wb_data`` at the same edge, both in the tile's own
registers, so the gate needs no knowledge of when the tile's reset sample resolved. A word whose
tile has stopped is not written, and P keeps its old value there.

What did not work
-----------------

The first mend gave the tiles the units' reset (``rst_unit``), so that they would apply it an edge
after the other units, and clocked them from the edge after the ports close. Both tops were
built (r23-flow-01, n48-flow-05). In the sign-off run of 2.3 (signoff-2.3-01) the gate simulations
from all-ones power-up states stopped at the first edge, where the tiles now run on the units'
power-up state for three edges, and the run was stopped before its verdict::

    [1000] %Error: ekf_tile.sv:313: Assertion failed in ekf_engine_tb.dut.u_u_tile0: STEP while the previous step still issues

This is the failure of 2.2's first sign-off run (signoff-2.2-01) again: the 2.0 tile's port
assertions hold off only while its reset input is low, so the tiles must be in reset from the fall
of ``rst_n``, before any edge. The project's four-state check failed as well, on 32 of the tiles' lane
assertions at the first edge, where their reset and clock gates were still unknown.

The second try kept the tiles' reset and gated the write-back's ``write_enable`` with
``wb_valid``. That signal also drives each bank's arbitration, so the tile's output register then
selected the 64-bit write data mux and the other ports' readies. r23-flow-02 placed at -203.7 ps
at SS and ended its global route at -87.1 ps with 30 edges over, and was stopped there::

    u_tile7/wb_valid (ekf_tile)               115.7 ^
    ...  _083208_/Y (AND4x2_ASAP7_75t_L)     626.5 ^
    ...  rebuffer17938/Y (BUFx10_ASAP7_75t_L, fanout 41)
    u_dbank1.u_ram/wd_in[16] (fakeram_256x64) 1120.7 ^    slack -203.7

The landed mend leaves ``write_enable`` as it was and gates only the SRAM enables.

The tile clock stage
--------------------

The first sign-off run of the landed layout of 2.3 (signoff-2.3-02) failed lvs and parasitics on
six open nets, the clocks of tiles 0, 1 and 4 to 7::

    fail opens: 6 of 77537 nets open: _013012_ (u_tile0/clk on M5 at 53.772 191.796 um does not reach g_tile_clock_gate[0].u_tile_clock_gate.u_icg/GCLK), ...

The tile clock stage on the routed top (``flow/ekf_engine/tile_clocks_eco.tcl``) tries each
candidate delay buffer in front of a tile that has none and takes it out again where none brings
the pin nearer the target. Inside the incremental global route each trial removes the clock net's
wires (GRT-1347), and a net whose pins end as they were was not routed again. 2.3's route left six
tiles without a delay buffer, which no earlier layout did, and the stage's own extraction warned
of the opens (RCX-0570) without stopping the flow. The stage now routes such nets again. Run from
the eco stage on (r23-flow-04), it routed the six nets with 0 violations and left the timing
figures as they were; 3.2's eco stage ran again and gave the same layout as before.

The next run (signoff-2.3-03) passed every check but levels, since the 2.0 tile's GDS had been
written again, with a new header, when this checkout's date-based view rules first ran. The
tile's own run was repeated on it (signoff-tile-2.0-11, ``--release``, SIGNOFF PASS, 29 checks,
record 14 of 14) before the top's runs that count.

Tests
-----

The trees' ``tests/unit/run_reset.sh`` builds and runs ``ekf_reset_tb``, the reset bench of the
port transfer mend, and the new ``ekf_reset_batch_tb``, which share a harness
(``ekf_reset_harness.svh``). Both are written from the interface specification. The batch bench
writes a diagonally dominant P, runs a reference batch without a reset and keeps its result words
and its P after the update as the new values, and then sweeps resets:

- drain: at n = 8, 12 and 16 (m = 8), E1 at every edge from the one at which the reference batch
  first offers its status word to four edges past the one at which it first offers its trailer,
  with ``rst_n`` falling 100 ps after the edge before E1 or 250 ps before E1 and low for two to
  five edges; 1,300 resets. After each it checks the ports' edges, reads every word of the batch's
  tiles, each of which must equal its old or its new value exactly, and puts P back.
- short: n = 4, m = 6, E1 at every edge from the header to four edges past the trailer, once with
  exactly two and once with exactly three low edges, in alternating halves of the cycle; 1,956
  resets. After each it also runs the batch again and compares its result words and P with the
  reference's.

Both trees were run with the RTL's assertions on and with ``ASSERT=0``, on copies of the trees of
2.2 and 3.1 (reset-bench-01) and on those of 2.3 and 3.2 (reset-bench-02, and ``make unit-test-2.3``
and ``make unit-test-3.2`` on the built trees):

=============================  ===========================  ===========================
sweep                          2.2's and 3.1's trees        2.3's and 3.2's trees
=============================  ===========================  ===========================
drain, assertions on           FAIL, ``g_granted_written``  PASS
drain, ``ASSERT=0``            FAIL, old-or-new check       PASS
short, assertions on           FAIL, ``g_granted_written``  PASS
short, ``ASSERT=0``            FAIL at H+961 to H+967       PASS
``ekf_reset_tb``               PASS                         PASS
=============================  ===========================  ===========================

With assertions on every sweep of the old trees stopped at its first faulty reset (drain n = 8 at
H+1040, n = 16 at H+1200, short at H+68 and H+70). Without them the drain sweeps found words holding
their neighbour's new value at 14 resets in each update round, seven edges in both halves (n = 8:
E1 at H+1041 to H+1047; n = 12: H+1169 to H+1175, six words a reset as the fault was reported;
n = 16: H+1201 to H+1207 and H+1329 to H+1335)::

    ERROR 406812000: drain n 8, E1 at H+1041, rst_n falls with clk high, 4 edges low: word 1 (tile 0, word 1) reads 3eba86853fa1c306, old bc84e8ccbd4959c3, new bf1918e7bda08c08, the new value of word 0

The short sweep without assertions failed only at H+961 to H+967, the same fault on the batch's
one tile. The second fault changes no word, result or port edge, so without the RTL's assertions
the bench does not see it. On the mended trees the drain sweeps found both old and new words in
the batch's tiles (up to 2,048 updated words in a group of 32 resets), so the sweeps reach into the
update.

The refactored ``ekf_reset_tb`` still fails on 2.1's tree at the four covariance writes taken at
E2, as in ports-01, and the batch bench passes there, since 2.1 stops its write-back with the tiles.

Layouts
-------

Both tops were built again by their flows at the settings of 2.2 and 3.1, with the 2.0 tile's
views. The flows' final reports, with the sign-off runs on the landed layouts:

===========================  ==============  ==============  ==============  ==============
figure                       2.2             2.3             3.1             3.2
===========================  ==============  ==============  ==============  ==============
flow run                     r22-flow-02     r23-flow-04     n48-flow-04     n48-flow-07
global route edges over      8               5               0               0
setup at SS, flow            +16.1 ps        +54.1 ps        +35.8 ps        +41.1 ps
hold at FF, flow             +15.4 ps        +15.0 ps        +15.4 ps        +15.3 ps
cells, area                  77,022, 11,010  76,208, 10,876  71,102, 10,361  69,764, 10,139
sign-off run                 signoff-2.2-02  signoff-2.3-04  signoff-n48-05  signoff-n48-10
setup at SS, sign-off        +46.3 ps        +31.1 ps        +33.8 ps        +45.9 ps
hold at FF, sign-off         +8.4 ps         +9.4 ps         +9.6 ps         +9.0 ps
IR drop                      0.34%           0.34%           1.67%           1.69%
derated spread at SS, flat   89.5 ps         97.2 ps         107.9 ps        91.8 ps
===========================  ==============  ==============  ==============  ==============

The derated spread is the project's flat timing check (checks-2.3-01, checks-3.2-01, and for 2.2
and 3.1 checks-2.2-03 and checks-3.1-02). 3.2 meets the project's 100 ps with its rebuilt tree,
which 3.1 missed; 2.3 meets it with 2.8 ps to spare. Sign-off's worst setup path of 2.3 is the
input ``meas_valid`` to the front end's ready register, and of 3.2 ``meas_data[62]`` to the
covariance port's ready register. The paths that sign-off's setup report lists at SS (eight a
top) end at the port units, the sequencer, the factor unit and the reset synchronizers, none at a
bank's enables; the slack of the paths through ``write_valid`` was not read out on its own.

Not run: the sweeps at other seeds, the short sweep's other half of the cycle at each edge and
count, and the drain sweep's other two low-edge counts at each edge.
