Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below
was shown with a failing case, and the plan was changed as the fix column says. The last
column names the test or run that now covers the finding. Runs of the testbench are named by
their ``+test=`` argument, and sign-off items by the check that reports them.

A second review of the plan, again against the requirements alone, gave DR-15 to DR-20 after the
first full layout. Each case was then tried on the design as it stood, and the fix column says
whether the design already handled it or was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Step 3 factors S in place, but step 5 still needs S. With S00 = 4, S10 = 2, S11 = 5 the
       factor leaves 2, 1, 2 and every element of D and P is wrong.
     - high
     - The factor unit writes N = -1/2 S into spare words of the H/K banks before it factors,
       and the broadcast bus carries N, Sinv and y to the tiles.
     - every batch of every bench run, compared bit for bit with the model
   * - DR-02
     - A step-7 round touches nine block rows. On a 128-bit bus that is 144 cycles against
       128 of compute, and the batch exceeds 10,000 cycles.
     - high
     - The bus is 256 bits wide and reads all four buffer banks at once, so a round needs
       72 bus cycles.
     - model cycle estimate (phase D); ``+test=workload``, FIGURE batch_cycles
   * - DR-03
     - Step 2 on three tiles takes 704 cycles.
     - high
     - S runs on tiles 4 to 7 in the last HP round, where those tiles are otherwise idle, and
       only its last columns follow step 1.
     - model cycle estimate (phase A); bench compare of status, dx and P
   * - DR-04
     - At a round end eight tiles drain 64 words into two single-port D banks, which would
       stall or lose words.
     - medium
     - Each tile has an 18-element drain register, and the top grants ``wb_`` slots, one word
       per bank per cycle.
     - RTL assertion that every granted ``wb_`` word is written, active in every bench run;
       ``+test=workload``
   * - DR-05
     - A diagonal P tile that adds the same two products in the same order for (r, c) and
       (c, r) drifts apart (m = 1, P = 1, products 2^-24 then 2^-23).
     - medium
     - Elements above the diagonal of a diagonal tile add the two products in the opposite
       order, so both halves are bit-identical.
     - bench check of every diagonal tile after each batch, read through ``cov_``
   * - DR-06
     - A configuration or the next measurement packet accepted during a batch changes m, R,
       H or y while the batch still uses them.
     - high
     - ``meas_ready`` is low from the last beat of a measurement packet to the end of its
       batch (since DR-17, until its result's trailer is taken), and a configuration applies
       from the next measurement packet.
     - ``+test=workload``; ``+test=backpressure`` (configuration sent mid-batch)
   * - DR-07
     - H = [2^64, 0, 0, 0], R = 1 gives an infinite pivot that a non-positive check passes,
       and P fills with NaN under an OK status.
     - high
     - Every pivot must be finite and above zero. A sticky flag covers S, r, K^T, D and dx.
       Non-finite H, R or y is rejected. The trailer reports a non-finite P. The NaN encoding
       is fixed.
     - ``+test=errors`` (infinite pivot, NaN in R, negative pivot, infinity in H)
   * - DR-08
     - A covariance write and the first measurement beat accepted at the same edge race for
       one single-port bank.
     - medium
     - Its bank access completes before the batch's first P access, and a read's response may
       then wait on ``cov_rsp_ready`` without delaying the batch.
     - ``+test=covport``
   * - DR-09
     - ``rst_n`` falls just after an edge while ``meas_valid`` is high, and a registered
       ready takes a beat that is then lost.
     - medium
     - Readies and valids at the ports are gated by the synchronized reset. Since DR-20 the
       port units' reset also asserts through their synchronizers, so the ports close in the
       cycle in which those units enter reset.
     - ``+test=reset``
   * - DR-10
     - +inf written into a padding half at n = 87 gives 0 x inf = NaN in HP. Stale padding,
       n = 100 aliasing and m = 9 overflow S.
     - medium
     - Range check with an error result, padding masks in the tile commands, +0 written back
       to padding, words 2,024 to 2,047 read as zero.
     - ``+test=limits``; ``+test=covport`` (+inf in padding)
   * - DR-11
     - Step 4 costs 72 operations a column, and four-column blocks leave the busiest tile
       three blocks.
     - medium
     - Counts corrected. Steps 4 to 6 deal column pairs as 88 jobs over the eight tiles.
     - model cycle estimate (phase C)
   * - DR-12
     - A 64 um tile at 62% cannot hold the scan flops and the two multipliers.
     - medium
     - The outline comes from the cell area of the first synthesis.
     - floorplan check in CI (utilization); placement run record
   * - DR-13
     - LANES = 1 takes 17,800 cycles, so the sizing rule could pick a setting that misses the
       batch time.
     - low
     - The specification gives the batch estimate for LANES 1, 2 and 3.
     - model cycle estimate for each LANES
   * - DR-14
     - About 145 ``cov_`` and ``clk`` pins fit the centre channel only at one pin per track.
     - low
     - ``cov_`` pins are spread over the three channels, with their wires on M7 over the tiles.
     - floorplan check in CI (pin sides); top global route overflow in the run record
   * - DR-15
     - Solved by forward and back substitution, each gain column is a chain of 30 dependent
       multiply-adds. With an FMA latency of 5, steps 4 to 6 take about 1,300 cycles against
       850, and the batch about 10,270.
     - high
     - Already handled. The factor unit forms Sinv = W^T W from W = L^-1, so every K^T
       element is an independent dot product, and the model's schedule counts the FMA latency
       and the drains. The specification bounds the status word at 5,888 cycles.
     - model cycle estimate (phase C, 752 cycles); ``+test=workload``, FIGURE status_cycles
       and batch_cycles
   * - DR-16
     - A batch starts while the propagation block is halfway through rewriting P. The batch
       updates a half-propagated P, and the propagation's last writes then overwrite updated
       tiles.
     - high
     - Fixed. A write of 1 to covariance address 2,047 claims P and a write of 0 releases it.
       While P is claimed no packet starts, and a batch whose header came with the claim
       waits before its first P access.
     - ``+test=claim``
   * - DR-17
     - Batch N's result is held by a state manager that waits for a propagation, the
       propagation waits for the covariance port, and the port is closed by batch N+1, whose
       step 6 waits for result N. Nothing moves.
     - high
     - Fixed. The next packet is accepted only after the previous result's trailer has been
       taken, so the covariance port stays open during that wait. The step-6 wait is gone.
     - ``+test=handoff``
   * - DR-18
     - The top's static IR drop counts its own cells and 1.5 mW for each SRAM but no current
       of the eight tiles, which all passes through the top's M7 to M9.
     - high
     - Already handled. Sign-off adds each tile's own run's power to every tile instance at
       the top. The tile's run takes its activity from the engine's sustained workload, first
       with the tile tested where it stands and now from a replay of that workload at the
       tile's ports (R-06).
     - sign-off ir at the top (power per instance in the run record)
   * - DR-19
     - After a reset of the engine alone in mid-packet, the tracker's next payload word is
       parsed as a header. A cut result packet leaves the receiver reading the next status
       word as a correction.
     - high
     - Fixed. ``meas_first`` and ``res_first`` mark each packet's first word. Where a header
       is expected, the front end discards unflagged beats.
     - ``+test=reset``
   * - DR-20
     - ``rst_n`` clears the synchronizers asynchronously, so ``meas_ready`` and the other
       gated port outputs can fall between clock edges, inside the neighbours' setup windows.
     - medium
     - Fixed. The port units' synchronizers pass both edges of ``rst_n`` through two flops
       without an asynchronous clear and gate the ports, so every port output changes only at
       a clock edge. The core keeps its asynchronous assertion, which no port output sees.
     - ``+test=reset`` (port change monitor in every run)

Closure review
--------------

A reading of the landed design before closure, at the RTL freeze, gave R-01 to R-05,
preparing the release gave R-06, the propagation block's use of the claim after release 1.0
gave R-07, a reading of release 1.1 before the 1.0 GHz grade gave R-08 and R-09, and a reading
of release 2.0 gave R-10. Each is closed as the fix column says or stays listed with its reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R-01
     - Neither flow has a post-route ECO stage, so a miss found on the routed wires can only
       be mended by routing again from the tree.
     - medium
     - Closed. Both levels run an eco stage on the routed database before fill. It extracts
       the wires, repairs setup at SS and hold at FF where they miss, legalizes only the new
       and resized cells, reroutes the nets whose pins changed and checks the routing. On a top
       routed without its global-route repair it took hold at FF from -4.4 to +13.1 ps with 0
       routing violations. On the final layouts it found nothing.
     - run eco-01; the eco lines of each flow log
   * - R-02
     - Mutant survivors of the sign-off command's mutants check were only argued, or proved
       outside the repository.
     - medium
     - Partly closed. ``make prove-survivors`` proves engine mutants 23 and 106 equal to the
       RTL from reset, and fails on a control mutant of each method. Engine mutants 6, 19 and
       104 and tile mutant 11 found no proof within 900 s and stay argued. Tile mutant 109 is
       proved by the sign-off command's own proof.
     - run mutants-01
   * - R-03
     - Coverage exclusions that rest on the two-lane schedule have no check that the excluded
       arm is never taken.
     - medium
     - Closed. Each such arm has an assertion in its module, active in every bench run. Each
       assertion fired on a deliberate fault, and every bench run passes without one.
     - ``tests/faults/run_assertion_faults.sh``; every bench run
   * - R-04
     - The tile lane's same-cycle bypass serves only LANES = 3 and is dead logic at two lanes.
     - low
     - Closed. The bypass and its compare are generated only for LANES > 2, and at two lanes an
       assertion flags a same-cycle revisit. The source at LANES = 3 was proved equal to the
       previous one.
     - tile bench and engine bench; signoff-tile-06
   * - R-05
     - The flows repeat the cell count of detailed placement and the corner reading of the
       timing setup at both levels.
     - low
     - Closed. Both stand once in ``flow/common.tcl``. Both flows rebuilt to identical
       databases.
     - eco-01 (rebuild from the floorplan)
   * - R-06
     - An extra bench does not count at a release. Without the tile's own bench the engine's
       bench caught 22 of 30 tile mutants and 12 of 20 in control, because the engine never
       puts those conditions on the tile's ports.
     - high
     - Closed. The tile's own bench is its main bench. Its first run replays the engine's
       workload at the tile's ports, recorded from u_tile0 in the engine's workload run, and
       gives the tile's power.
     - signoff-tile-06 (bench, mutants, power)
   * - R-07
     - A measurement packet whose header is taken at the claiming edge, or the edge after it,
       waits before its first P access until the release. The propagation block can't see that
       such a batch waits on it, nor whether the engine is idle, without watching the result
       stream, which it does not own, so it must assume the worst case or hang.
     - medium
     - Closed in release 1.1. A read of covariance address 2,046 returns a status word: P
       claimed, a batch running, a batch held by the claim, and the code and batch number of
       the latest batch status (interface specification, section Status word). It is made by a
       functional ECO on release 1.0's routed top, with the source change in
       ``eco/status-word.patch``.
     - ``+test=status`` of release 1.1's bench, in every state and at the edges that the
       interface fixes; signoff-eco1-01 (bench, gate simulation, equivalence)
   * - R-08
     - Release 1.0 has no spare cells, so any later logic change needs new base layers.
     - medium
     - Closed in release 2.0. Both levels carry groups of two NAND2, two NOR2, two inverters,
       two buffers, an AO22 (the kit has no multiplexer cell; with one of the group's inverters
       on its select it makes the 2:1 multiplexer) and two scan flops, inputs tied low through a
       tie cell and outputs open: 20 groups in the tile (1.05% of its cells), four whole groups
       in each quadrant, and 60 at the top (0.95%), 30 along each logic band of the spine. The
       integration notes give each group's place.
     - ``make check-spares-2.0`` on both final DEFs, and ``make spares-test-2.0``, which fails
       the check on copies with an input untied, a group removed and a corner bared
   * - R-09
     - The top's tree drove the eight tile clock pins 40.6 ps apart at SS, although the tiles
       are copies with the same insertion delay, so the tiles' registers spread over both levels'
       clock balance.
     - medium
     - Closed in release 2.0. After the tree each tile clock pin that runs ahead gets a delay
       buffer chosen from ten sizes of two flavours, and the ECO stage resizes or adds them on
       the extracted routed wires towards the middle of the eight pins. Release 1.0's layout is
       unchanged.
     - ``make signoff-checks-2.0`` (flat timing: tile pins within 15 ps at SS, and the spread
       over both levels within 100 ps with and without derates)
   * - R-10
     - The status word gives the code and number of the latest batch only. A propagation block
       that reads it once between its propagations cannot tell that a batch it missed failed:
       batch k ends BAD_INPUT, batch k+1 ends OK, and the next read shows code 0 and number k+1.
     - medium
     - Closed in release 2.1. Bit 8 of the status word, failed since read, is set with a failing
       batch's status and cleared by the status read that reports it (interface specification,
       section Status word). It is made in metal only on release 2.0's routed top, from spare
       cells, with the source change in ``eco/status-failed.patch``.
     - ``+test=status`` of release 2.1's bench, with failing batches of each code; the bench and
       gate simulation of the ECO's netlist in signoff-eco2-01

Release 2.0 review
------------------

The plan of the 1.0 GHz grade and its locked limits were reviewed in one round against the
requirements and the landed design of releases 1.0 and 1.1. The review showed two faults, and the
plan and limits were changed as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - The grade's tile limits bounded only the area (5,800 um2), so a tile of 70 x 82.8 um
       (5,796 um2) would pass and break the outline fixed at RTL freeze. The limits also claimed
       the same RTL as 1.0, while the plan allows a timing patch to the multiplier.
     - medium
     - The locked limits of both levels pin width and height to 1.0's outline (tile 76.14 um
       square, top 359.964 x 270 um), and their comments no longer claim unchanged RTL.
     - goals ``die_width_um`` and ``die_height_um`` in the sign-off runs of ``ekf_tile_1ghz``
       and ``ekf_engine_1ghz``
   * - DR-22
     - ``ekf_fma`` and its multiplier serve both the tile's lanes and the top's factor unit. A
       tile signed off on a patched tree beside a top built from the unpatched tree fails the
       levels check, and the top's mutants, coverage and equivalence would rest on RTL that it
       doesn't use.
     - medium
     - Both levels of the grade build from one tree, ``build/ekf_engine_1ghz/tree``. The grade
       needed no timing patch, so the tree is 1.1's, and mutant survivor 11 of the multiplier
       stands as argued in 1.0.
     - ``levels`` in the sign-off run of ``ekf_engine_1ghz``; mutants and coverage of both
       levels on the grade's tree

Release 2.1 review
------------------

The plan of release 2.1 and its locked limits were reviewed in one round against the
requirements, the status word of 1.1, the spare cells and records of 2.0, and the sign-off
command's frozen check. The review showed five faults, and the plan and limits were changed as the
fix column says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - A batch ends BAD_INPUT, so bit 8 is set, and ``rst_n`` pulses before any status read. The
       spare scan flop has no reset pin, and a next state without a reset term would show bit 8
       after the reset and fail equivalence against an RTL register with a reset. The four-state
       run watches only the port handshakes and would not catch it.
     - high
     - The next state is not reset and (set or (q and not clear)), on the covariance port unit's
       synchronized reset, mapped onto a spare NAND2 behind the AO22 of the hold term.
     - status case "failing batch, reset, read at the first accepting edge"; ``equiv`` in
       signoff-eco2-01
   * - DR-24
     - A read taken at edge R while a failing batch's status is first held at R or at R+1. The
       plan's wording let a bench writer expect the opposite of the RTL at offset 0.
     - medium
     - Bit 8 is set at the edge at which the failing status is first held in the word, with
       bits 3, 7:4 and 47:32. A read returns it as it stands just after the edge that takes the
       read and clears it at the next edge, and a status first held at that next edge leaves it
       set for the following read.
     - status cases reading one edge before and at the edge of a failing status word, each with
       a second read, against the model
   * - DR-25
     - A 2.1 layout whose finish stage placed its fillers again, and in which a changed net took
       M6, passed all four locked goals, since the cell figures count only logic cells by name
       and the held layers stood only in the project's own configuration.
     - medium
     - The locked limits carry the frozen items (ports, placement, base layers, clock tree, pins,
       pin order, outline) and the held layers V5 to Pad. The configuration gives only the
       start.
     - ``frozen`` in signoff-eco2-01, with ``base_layers`` and the layer items
   * - DR-26
     - An existing net that the change reads, such as a reset or status net with wiring on M6
       or M7. An ECO round destroys and reroutes every net whose pins change, so its M6 and M7
       shapes vanish, the held layers fail, and its timing moves.
     - medium
     - A read net keeps all of its 2.0 wiring and gains a branch from its driver's pin on M1 to
       M5. A cut net keeps its shapes on V5 and above. The ECO stage compares every held shape
       with the start before it routes, and the spliced layout again after.
     - the layer items of ``frozen`` in signoff-eco2-01; the changed nets in run eco2-01
   * - DR-27
     - make rebuilds 2.0's layout when a shared flow file or the thread count changes, and the
       frozen check would then compare 2.1 with that rebuild, so 2.1's metal could fit a base
       that 2.0's wafers do not carry.
     - medium
     - The SHA-256 of the DEF that 2.0 was signed off on is committed in
       ``eco/status-failed.sha256``, and the ECO stage stops on a start with any other sum.
     - the ECO stage's start check, which stopped on a changed start (run eco2-01)

Release 3.0 review
------------------

The plan of release 3.0, the 48-state derivative on 128-word banks, and its locked limits were
reviewed against the requirements, the full engine's bank maps and covariance decode, the tile's
file list and the sign-off command's levels and goals. The review showed four faults, and the plan
and limits were changed as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - A batch at n = 48, m = 8, with K^T, HP and D at 22i + p div 2 as in the full engine and
       only N, dx and the copy of S moved. Rows 6 and 7 need words 132 to 143 and 154 to 165 of
       a 128-word bank, which a 7-bit address wraps onto words 4 to 15 and 26 to 37, and K^T of
       pair 16, row 4, lands on N's first word at 96. D and P are wrong on every 48-state batch.
     - high
     - The row stride is N_MAX/4 = 12: H, K^T, HP and D at 12i + p div 2 (words 0 to 95), N at
       96 to 111, dx at 112 to 123. An assertion fires on any bank word past the last in use.
       The RTL keeps S in the factor unit, as the full engine does, so the D banks hold no copy
       of S and use words 0 to 95.
     - the workload run at m = 8, n = 48 and every other bench run, against the model, with the
       assertions on, in signoff-n48-03 and the release run signoff-n48-04. The assertion fired
       with the stride set back to 22
   * - DR-29
     - The state limit set in ``ekf_pkg``, which the tile compiles first. The 3.0 tree's tile
       sources would then differ from those that the 2.0 tile's run judged, and the top's
       levels check fails, as DR-22 recorded for 2.0.
     - high
     - The derivative's sizes stand in ``ekf_engine_pkg``, which only the top's units compile.
       ``make check-n48-tile`` holds every file of the tile's list in the 3.0 tree to the grade
       tree's copy.
     - ``levels`` in signoff-n48-03 and signoff-n48-04; ``check-n48-tile``, which failed on a changed
       ``ekf_tile_lane.sv``
   * - DR-30
     - A covariance write to address 1,024. The full engine decodes "past the store" as 2,024
       and up by a bit pattern and forms the bank word from address bits 10:6 and 2:0, so a
       7-bit bank word drops bit 10 and the write lands on bank 0, word 0, over P. Addresses 624
       to 1,023 would store words that the plan says read zero.
     - high
     - The port compares the whole 11-bit address with the store's end, 624, derived from the
       78 tiles at the state limit, and forms the bank word from the tile index. Addresses 624
       to 2,045 read zero, ignore writes and have the short turnaround; 2,046 and 2,047 keep
       their decodes.
     - covport cases writing and reading 623, 624, 1,024, 2,023 and 2,045 with all of P read
       back after them, which 2.1's RTL fails
   * - DR-31
     - A die of 359.964 x 240 um passes every planned limit of 3.0, which bounded only height and
       area, while the chip plans its column around one outline. The plan fixed the outline
       only after the first global route, after the derivative's RTL was written.
     - medium
     - The outline is fixed now, 359.964 x 257.85 um (955 rows) with a spine of 101.25 um, and
       the locked limits pin width, height and area.
     - ``goals`` in signoff-n48-03 and signoff-n48-04; the floorplan check's outline item
