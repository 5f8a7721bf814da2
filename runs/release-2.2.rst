release-2.2: the release runs of 2.2 and 3.1, their project checks, and 1.0 to 2.1 rebuilt
==========================================================================================

Releases 2.2 and 3.1 are the tops of r22-flow-02 and n48-flow-04 on the 2.0 tile, with the port
transfer mend (ports-01). Their configurations are ``signoff/ekf_engine_2.2.toml`` and
``signoff/ekf_engine_n48.toml``; each levels check reads the 2.0 tile's own run. Layout stages ran
at 8 threads.

Rebuilt from an empty build folder
----------------------------------

This session's build folder was empty. ``make -j2 gds-top-2.2 gds-top-3.1 views-tile-2.0`` at
b6c8c35 built the 2.0 tile and both tops from synthesis to GDS in about four minutes (build-01).
The flows' final figures were those of the recorded layouts (2.2: setup +16.1 ps at SS and hold
+15.4 ps at FF; 3.1: +35.8 ps and +15.4 ps), and ``make handoff-tile-2.0 handoff-engine-2.2
handoff-engine-3.1`` wrote hand-off views equal byte for byte to the committed ones in
``views/2.0/ekf_tile``, ``views/2.2`` and ``views/3.1``.

At 9d9f452 the layout settings' comments name their final runs, and the SRAM corner stage picks
the fixed cells inside each box once. Both tops were built again from those files: their final
DEFs and netlists kept the same SHA-256.

1.0 to 2.1 against the recorded sums
------------------------------------

The tool include changed in b32dfc4, and every level's route stage stamps it. At 9d9f452, in the
same build folder, ``make gds-tile gds-top gds-eco1 handoff-tile handoff-engine handoff-1.1`` and
``make gds-top-2.0 gds-eco2 handoff-engine-2.0 handoff-engine-2.1`` built 1.0, 1.1, 2.0 and 2.1
again, and ``make check-layout-sums`` printed::

    layout sums: PASS, 74 files as recorded

This ran in this repository's build folder, not in a clean clone.

The project's checks
--------------------

``make signoff-checks-2.2`` on signoff-2.2-03's output (checks-2.2-01) passed nine of its ten
checks and failed the four-state reset check::

    XPROP PASS: control outputs known in all 3543 checked cycles, 14 result words
    FAIL the simulator exited with 1
    XPROP_SIM FAIL

The simulator stopped on 64 assertion failures at the first two edges, in the bank control, the
write-back, the sequencer's update unit and the factor unit's issue stage. Since the mend the
units' reset comes from plain flops, which hold no known value before ``rst_n`` has reached them,
and ``disable iff (!rst_n)`` does not hold an assertion off on an unknown reset. The locked
bench runs in two states and did not show it; the gate simulations have no assertions. At
84f5433 every unit's assertion holds off until its reset is known to be high, as the port units'
already did; the change is in ``eco/port-transfers.patch`` alone. Synthesis then gave both tops
the same netlists, and the layouts and their views stayed byte for byte as they were.
``make check-xprop-2.2`` and ``make check-xprop-3.1`` passed on the new trees, as did the unit
benches of both.

Three assertions that the derivative's patch adds to ``ekf_engine.sv`` (the SRAM address bounds
of 3.1) keep ``disable iff (!rst_unit)``, since the port transfer patch also applies to 2.2's tree,
which does not have them. Their antecedents are unknown while the reset is, so they pass without
judging there, and the four-state check of 3.1 passed.

checks-2.2-02, on signoff-2.2-04 at 84f5433, passed all ten checks::

    PASS setup/func/SS: WNS 45.812 ps, TNS 0.000 ps
    PASS hold/func/FF: WNS 8.443 ps, TNS 0.000 ps
    PASS skew/func/SS: clock arrival from 328.3 ps (u_tile4/spare_13_flop_0/CLK) to 382.3 ps (u_pbank1.u_ram/clk), 53.9 ps across both levels, at most 100 ps
    PASS skew_derated/func/SS: latest 382.3 ps x 1.05 = 401.4 ps, earliest 328.3 ps x 0.95 = 311.9 ps, 89.5 ps across both levels, at most 100 ps
    PASS tile_pins/func/SS: 8 tile clock pins from 209.3 ps (u_tile4) to 218.6 ps (u_tile7) late, 9.2 ps apart late and 8.6 ps early, at most 15 ps
    signoff checks 2.2: PASS

with the SLVT share at 3.4% of cells, a shift through all 16 chains, the bank bound, the
floorplan (0 of 313 ports differ from 2.1's abstract), the hand-off constraints, the timing models
and the 60 spare groups.

checks-3.1-01, on signoff-n48-06 and 84f5433's tree, passed every check but flat timing, which
failed the spread with the derates at SS in both modes::

    PASS setup/func/SS: WNS 32.899 ps, TNS 0.000 ps
    PASS hold/func/FF: WNS 8.584 ps, TNS 0.000 ps
    PASS skew/func/SS: clock arrival from 341.8 ps (u_tile5/spare_13_flop_0/CLK) to 412.0 ps (u_factor.u_regfile.g_r[70].value[9]$_DFF_P_/CLK), 70.2 ps across both levels, at most 100 ps
    FAIL skew_derated/func/SS: latest 412.0 ps x 1.05 = 432.6 ps, earliest 341.8 ps x 0.95 = 324.7 ps, 107.9 ps across both levels, at most 100 ps
    PASS tile_pins/func/SS: 8 tile clock pins from 227.2 ps (u_tile5) to 235.3 ps (u_tile0) late, 8.1 ps apart late and 9.3 ps early, at most 15 ps

At FF the spread was 39.4 ps, 62.1 ps with the derates. The requirements' clock skew of 100 ps
across both levels holds without the derates; the project also holds the releases that balance
the tile clock pins to it with the derates on the two extremes, and 3.1 does not meet that. This
stays open (n48-clock-02).

n48-clock-02: the late end of 3.1's clock
-----------------------------------------

The top's own registers reach from 346.3 to 412.0 ps at SS in flat timing, so the top alone is
103.6 ps across with the derates, and no trim of the tile clock pins can bring the whole under
100 ps. The latest registers are the factor's register file. A probe of the routed database at
SS (the flow's extraction) traced them: the factor's clock gate at 188 ps, four buffer levels of
its gated tree to about 305 ps, the register file's own gates, and two or three levels behind
each, to 390 to 401 ps. Three gates (``g_r[70]``, ``g_w[61]``, ``g_w[63]``) hang from a leaf that
is itself behind a leaf, 28 ps later than its parent, and their 96 registers are the latest, from
395 to 401 ps. The tree
builder balanced the registers within 24 ps at placement (352.8 to 376.8 ps); at global route the
range was already 346.6 to 397.9 ps, and the routed clock nets of the factor's gated tree, 40 to
88 um long, are not detoured (each net's wire within 18% of its bounding box).

Attempts, each an eco stage on the routed database of 3.1, none kept:

=====================================================  ==========================================
attempt                                                result in the flow's final report at SS
=====================================================  ==========================================
each gate whose latest register lay more than 22 ps    22 gates moved; the others on the loaded
after the mean takes its clock from the net above,     nets came later, the registers 350.3 to
judged by its own registers                            415.2 ps, and the hold repair added 1,324
                                                       cells
the same, judged by all the top's registers, the gate  2 moves kept; 350.3 to 400.0 ps once
or the buffer that drives it moved                     routed (394.7 estimated before routing),
                                                       and the hold repair added 1,126 cells
the tree built at ``-max_skew 15``                     registers 394.4 to 433.9 ps at global
                                                       route, setup -27.7 ps there; stopped
clock wires estimated at M4's values in place of M5's  the same tree and layout as before
=====================================================  ==========================================

The third attempt, and one with sink clusters of at most 30 um that was stopped before its tree,
were started with the tree option and the thread count on make's command line in the shared build
folder, so they also rebuilt the 2.0 tile there. That stopped the release run
then going (signoff-n48-07). The tile and both tops were built again with the committed settings
and came out with the recorded sums, and the tile's own run was made again before the release
runs below. The last attempt ran in a clean clone with a build folder of its own.

Sign-off runs
-------------

=====================  =========  =================================================  ==========================
run                    commit     verdict                                            what it decided
=====================  =========  =================================================  ==========================
signoff-tile-2.0-06    b6c8c35    SIGNOFF PASS, 29 passed, ``--release``             the rebuilt tile passes
signoff-tile-2.0-07    9d9f452    SIGNOFF PASS, ``--release``                        --
signoff-2.2-03         9d9f452    SIGNOFF PASS, 31 passed, ``--release``, 1,654 s    superseded by the
                                                                                     assertion change of
                                                                                     84f5433
signoff-tile-2.0-08    e334bac    SIGNOFF PASS, ``--release``                        --
signoff-n48-06         e334bac    SIGNOFF PASS, 31 passed, ``--release``, 1,712 s    superseded: the tree was
                                                                                     patched again during the
                                                                                     run (84f5433)
signoff-tile-2.0-09    84f5433    SIGNOFF PASS, ``--release``                        --
signoff-2.2-04         84f5433    SIGNOFF PASS, 31 passed, ``--release``, 1,706 s    checks-2.2-02 ran on it
signoff-n48-07         84f5433    stopped: the 2.0 tile was rebuilt under it         --
signoff-tile-2.0-10    84f5433    SIGNOFF PASS, 29 passed, ``--release``             the tile's run that the
                                                                                     release runs read
signoff-n48-08         84f5433    SIGNOFF PASS, 31 passed, ``--release``, 1,055 s    release 3.1
signoff-2.2-05         84f5433    SIGNOFF PASS, 31 passed, ``--release``, 1,202 s    release 2.2
=====================  =========  =================================================  ==========================

The tile's run, the 3.1 run and the 2.2 run went one after the other, at ``-j 14`` but the last
(``-j 12``), in the build folder of the layouts above. The README and the run records were edited
in the working tree during the last two; no file that a run reads was changed. Both top runs
passed every check with the figures of their recorded runs to the femtosecond in setup and hold:
2.2 setup +46.3 ps at SS, hold +8.4 ps at FF, 134.2 mW, IR drop 0.34% (VDD) and 0.31% (VSS); 3.1
+33.8 ps, +9.6 ps, 133.6 mW, 1.67% and 1.30%. Both read signoff-tile-2.0-10 in ``levels``, and
``record`` passed 17 of 17. The summary lines of signoff-2.2-05, without their times and notes
(signoff-n48-08 printed the same checks and counts)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     18 of 18 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ekf_engine_2.2: 31 passed; not applicable: frozen, antenna, faults

``make signoff-checks-3.1`` on signoff-n48-08 (checks-3.1-02) and ``make signoff-checks-2.2`` on
signoff-2.2-05 (checks-2.2-03) gave the results of checks-3.1-01 and checks-2.2-02 again: on 3.1
nine checks pass and flat timing fails the spread with the derates at SS (107.9 ps), and on 2.2
all ten pass::

    signoff checks 3.1: FAIL: flat-timing
    signoff checks 2.2: PASS

At 774ec93 ``signoff/pending`` took two rows under keys of the project's own, for the misses of
its checks and rules (3.1's derated clock spread and 2.2's global route overflow). signoff-n48-09
(``--release``, -j 14) then ran on the same layout to see that the command's verdict stands with
them, and ended ``SIGNOFF PASS ekf_engine_n48: 31 passed; not applicable: frozen, antenna,
faults`` with the figures of signoff-n48-08.

Continuous integration
----------------------

CI passed on 9d3006d, the last commit of the session that made the layouts, in 1,140 s, when it
landed. ``.ci/run`` in a clean clone of 84f5433, with an empty HOME, then passed all 24 steps in
899 s (ci-2.2-01)::

    ci: PASS
