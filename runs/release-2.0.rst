release-2.0: release runs of the 1.0 GHz grade, and 1.0 and 1.1 from a clean checkout
=====================================================================================

Release 2.0 builds both levels again at 1,000 ps from the grade's tree (grade-tile-01,
grade-top-01). Its configurations are ``signoff/ekf_tile_1ghz.toml`` and
``signoff/ekf_engine_1ghz.toml``, each with its locked limits and the settings it shares with 1.0
and 1.1.

Sign-off of 2.0
---------------

The recorded runs (``--record``, commit 477837e, 8 jobs) passed every check and wrote their
figures to ``runs/signoff.csv``::

    SIGNOFF PASS ekf_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS ekf_engine_1ghz: 30 passed; not applicable: frozen, antenna, faults, record

==========================  ======================  ======================
figure                      tile (2.0-02)           top (2.0-01)
==========================  ======================  ======================
setup at SS                 +48.1 ps                +24.2 ps
hold at FF                  +6.1 ps                 +8.6 ps
IR drop                     0.31% (limit 1.0%)      0.34% (limit 2.0%)
power, of it leakage        7.79 mW, 0.006 mW       133.8 mW, 1.59 mW
mutants, all and control    29 of 30, 20 of 20      27 of 30, 18 of 20
cells placed                22,827                  75,892
==========================  ======================  ======================

Release 1.1 gave 121.2 mW and 1.57 mW of leakage at 900 MHz (signoff-eco1-02). The top's goals
held the outline at 359.964 x 270 um and the batch at 9,764 cycles, and the tile's at 76.14 um
square (review finding DR-21). The top's ``levels`` check read the tile's run on the same GDS and
the grade's tree (DR-22), and the mutants and coverage of both levels ran on that tree, where
the survivors are those of 1.0.

The release runs then passed on commit f926fed, the tile first, since its GDS had been written
again::

    SIGNOFF PASS ekf_tile_1ghz: 29 passed; not applicable: frozen, macros, antenna, levels, faults

with the record check 14 of 14 within 2% of ``runs/signoff.csv``.

A check target was once started with ``THREADS=4`` on the make command line. Since the stamps of
the layout stages hold the thread count, make restarted both levels' layouts at 4 threads
(grade-rebuild-01). It was stopped during the top's detailed route, and the layouts were built
again at the default of 8 threads: the tile's DEF came out byte for byte as the signed-off one,
the top's detailed route database byte for byte as before, so its ECO and fill were not redone,
and every view of ``make handoff-2.0`` equalled the committed ones.

Project checks of 2.0
---------------------

``make signoff-checks-2.0`` runs each check of 1.0 on the grade (checks-2.0-01, on the recorded
runs' outputs)::

    PASS setup/func/SS: WNS 24.281 ps, TNS 0.000 ps
    PASS hold/func/FF: WNS 8.573 ps, TNS 0.000 ps
    PASS skew/func/SS: clock arrival from 321.2 ps (spare_01_flop_0/CLK) to 384.6 ps (...), 63.4 ps across both levels, at most 100 ps
    PASS skew_derated/func/SS: latest 384.6 ps x 1.05 = 403.8 ps, earliest 321.2 ps x 0.95 = 305.1 ps, 98.7 ps across both levels, at most 100 ps
    PASS tile_pins/func/SS: 8 tile clock pins from 211.4 ps (u_tile2) to 219.0 ps (u_tile5) late, 7.6 ps apart late and 6.5 ps early, at most 15 ps
    PASS ekf_engine: SLVT 2.2% of cells, at most 28%
    SCAN_SHIFT PASS: ekf_engine, 16 chains
    BANK_BOUND PASS
    XPROP PASS: control outputs known in all 3543 checked cycles, 14 result words
    SPARES PASS: ekf_engine

The tile's scan shift (2 chains of 2,369 and 2,368 flops), SLVT share (0.0%), floorplan and spare
cells passed too.

The hand-off constraint check first failed on the top: its hand-off netlist held SLVT fillers,
which the finish stage places beside LVT and RVT ones, and which have no timing view::

    check: Warning 198: build/handoff/2.0/ekf_engine/ekf_engine.v line 76924, module FILLER_ASAP7_75t_SL not found. Creating black box for FILLER_0_4920.
    check: FAIL, build/handoff/2.0/ekf_engine/ekf_engine.v holds a cell without a timing view

The hand-off netlist now leaves out the fillers of all three flavours, as it left out LVT's and
RVT's. Written again, the LEFs, models and constraints of both levels equalled the committed ones,
all eight constraint files passed in the timer (416 ports of the tile, 312 of the top), and the
top's models are within 2.70 ps of its routed netlist (``meas_out`` setup at FF).

1.0 and 1.1 from a clean checkout
---------------------------------

The grade changed shared flow files (the cell LEFs now follow the settings' Vt flavours, the
settings read a grade's file when make names one, 1.0's clock tree stage calls the grade's tile
balance when it is defined, and 1.0's ECO stage saves a layout that an earlier stage of its
session changed). A clean clone of 477837e with an empty ``build/`` rebuilt both levels of 1.0,
the ECO of 1.1 and the hand-off views of both at the default of 8 threads. All 52 DEFs,
netlists, patches, views and parasitics compared came out byte for byte equal to the ones that
1.0's and 1.1's sign-off runs judged.

The same clone, brought to 3bb62e3, then ran ``make signoff``, which found every layout and view
in place and ran the sign-off command on both levels of 1.0 and the project's checks. It ended
with exit 0 after 4,091 s, with release 1.0's figures::

    SIGNOFF PASS ekf_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS ekf_engine: 30 passed; not applicable: lock, frozen, antenna, faults
    signoff checks: PASS

The tile gave setup +39.0 ps at SS and hold +8.5 ps at FF, the top +93.0 ps and +9.9 ps and
121.2 mW, and flat timing +39.0 ps and +3.3 ps with a spread of 88.2 ps at SS, as in
signoff-tile-06 and signoff-top-07. The clone has no lock folder beside it, so the lock check had
nothing to compare there.

``make signoff-eco1`` then signed off the tile again, since the target runs the tile first, and
the ECO top of 1.1. It ended with exit 0 after 2,981 s::

    SIGNOFF PASS ekf_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS ekf_engine-eco1: 31 passed; not applicable: lock, antenna, faults

with setup +92.3 ps at SS, hold +9.0 ps at FF, 121.2 mW and the record check 17 of 17, as in
signoff-eco1-02.

