release-3.0: sign-off of the 48-state derivative, and 1.0 to 2.1 from a clean checkout
========================================================================================

Release 3.0 is the derivative's top of runs n48-place-01, n48-route-01 and n48-clock-01 on the
2.0 tile. Its configuration is ``signoff/ekf_engine_n48.toml`` (``ekf_engine_n48``), with the
locked limits of 3.0 and the engine's shared settings. Its levels check reads the 2.0 tile's own
sign-off run. Every run below used 8 threads (``-j 8`` for the sign-off command).

Rebuilt from an empty build folder
----------------------------------

This session's build folder was empty. ``make gds-top-3.0 handoff-engine-3.0 check-n48-tile
views-tile-2.0 handoff-tile-2.0`` at 9be602d built the 2.0 tile and the 3.0 top from synthesis to
GDS with their hand-off views in 406 s, and the top's final DEF had the SHA-256 of n48-flow-01
and n48-flow-02 (``e7c491db...``). ``make signoff-tile-2.0`` then ran the tile's sign-off
(signoff-tile-2.0-04, 431 s)::

    SIGNOFF PASS ekf_tile_1ghz: 29 passed; not applicable: frozen, macros, antenna, levels, faults

with record 14 of 14 and 2.0's figures: setup +48.1 ps at SS, hold +6.1 ps at FF, 7.79 mW. This
is the run that the levels check of every 3.0 run below reads.

In a clean clone of 9be602d with an empty build folder of its own, ``make gds-eco2 handoff-2.0
handoff-2.1``, ``make handoff handoff-1.1`` and ``make check-layout-sums`` rebuilt 1.0, 1.1, 2.0
and 2.1 in 23 minutes (rebuild-3.0-01)::

    layout sums: PASS, 74 files as recorded

Sign-off runs
-------------

================  =========  ====================================================  ==============================
run               commit     verdict                                               what it decided
================  =========  ====================================================  ==============================
signoff-n48-01    d6e983d    SIGNOFF FAIL on ``levels`` alone: the tile's GDS      the tile's run must judge the
                             had been written again after the tile's run           GDS that the top reads
signoff-n48-02    9be602d    SIGNOFF PASS, 30 passed, recorded, 2,123 s            the project's checks then
                                                                                   failed the derated spread
                                                                                   (n48-clock-01)
signoff-n48-03    093d836    SIGNOFF PASS, 30 passed, recorded, 1,636 s            the record of 3.0
signoff-n48-04    a474f20    SIGNOFF PASS, 31 passed, ``--release``, record 17     the release
                             of 17, 1,603 s
================  =========  ====================================================  ==============================

The release run on a474f20 ended::

    SIGNOFF PASS ekf_engine_n48: 31 passed; not applicable: frozen, antenna, faults

with ``levels`` on signoff-tile-2.0-04, ``goals`` 6 of 6 and ``record`` 17 of 17, and the figures of
signoff-n48-03 to the femtosecond in setup and hold. The recorded run of the final layout ended::

    SIGNOFF PASS ekf_engine_n48: 30 passed; not applicable: frozen, antenna, faults, record

The command's summary lines, without their times and notes::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     18 of 18 items passed
    PASS  placement    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

=========================  =================================  ================================
figure                     signoff-n48-03                     2.0 (signoff-top-2.0-01)
=========================  =================================  ================================
setup at SS                +24.6 ps                           +24.2 ps
hold at FF                 +10.7 ps                           +8.6 ps
IR drop, VDD and VSS       1.68% and 1.30%                    0.34%                          
power, of it leakage       133.7 mW, 1.59 mW                  133.8 mW, 1.59 mW
energy of a workload run   2,995 nJ (n = 48)                  8,131 nJ (n = 88)
synthesized cells          48,437                             52,187
placed cells               69,706                             75,892
wire length, vias          989,633 um, 928,032                1,109,110 um, 1,053,681
bench                      batch 3,817, status 2,572 cycles   batch 9,764, status 5,703 cycles
mutants                    27 of 30, 18 of 20 in control      27 of 30, 18 of 20
coverage                   99.3% lines, 99.4% branches        100% lines, 99.9% branches
=========================  =================================  ================================

The setup and hold paths are the top's own: ``u_sequencer.u_product.cycle[1]`` to
``u_sequencer.action[214]`` at SS, and a scan path inside ``u_sequencer.u_gain`` at FF. The tile
clock trim of n48-clock-01 left them where signoff-n48-02 had them, to the femtosecond. The goals
passed 6 of 6: batch 3,817 cycles against 4,000, and the outline's width, height and area. The
largest drop is at an SRAM, ``u_pbank5`` (11.8 mV). Over the SRAMs the grid of 3.0 has no M6
strap (n48-route-01), where 2.0's grid, whose drop was 0.34% with the same 1.5 mW a macro, had
them; how much of the difference that accounts for was not measured. The mutant survivors are 6, 19, 23, 104 and 106, those of 2.1; 8 mutants were set aside by
the command's rule. Coverage left 8 points unreached, listed in the README.

Project checks
--------------

``make signoff-checks-3.0`` on signoff-n48-02 (checks-3.0-01) passed every item but flat timing,
whose derated spread at SS was 100.8 ps; n48-clock-01 records the cause and the fix. On
signoff-n48-03 it passed all ten checks (checks-3.0-02, 637 s)::

    signoff checks 3.0: PASS

=====================  ==========================================================================
check                  result on signoff-n48-03
=====================  ==========================================================================
tile files             10 tile files equal the grade tree's
SLVT share             2.1%, 1,495 of 69,705 cells
scan shift             16 chains of 3,084 or 3,085 flops, each shifted through on the routed
                       netlists
bank bound             every operand register bit exactly 4 edges from each of the 12 SRAMs
four-state reset       control outputs known in all 3,543 checked cycles, with the never-written
                       word at 600
flat timing            setup +18.4 ps SS, hold +8.6 ps FF in both modes; spread 49.4 ps (89.3 ps
                       derated) at SS and 30.2 ps (53.9 ps) at FF; tile pins 4.7 ps apart
floorplan              every item: 34.3% of the spine's rows, outline, pin sides and channels,
                       tile and SRAM orientation, macro tracks, keep-outs, 16 chains, 11,454 scan
                       flops on chains and 130 spare flops aside, layers up to M7
hand-off constraints   the four files read without a warning and every port keeps its slack
timing models          every port group within 2.75 ps of the routed netlist
spare cells            65 groups, 780 cells (1.12%), every unit's registers within 17.0 um of a
                       group, each port group's nearest group within 12.7 um
=====================  ==========================================================================

Hand-off
--------

``make handoff-3.0`` built the views at 093d836, and ``make handoff-views-3.0`` copied them into
``views/3.0/ekf_engine/`` (handoff-3.0-01). ``make compare-lef-3.0`` passed: the same 315 pins on
the same sides and layers in the same order as 2.0's, with 362 moved shapes listed.
``make compare-liberty-3.0`` listed all 627 arcs as moved. The models' clock insertion is 366.5 ps
at SS and 222.3 ps at FF.

1.0 to 2.1 after the derivative's last flow change
--------------------------------------------------

The tile clock trim's change touched a script of 2.0's eco stage. In this session's main build
``make handoff handoff-1.1 handoff-2.0 handoff-2.1 gds-eco2`` rebuilt what it changed, and
``make check-layout-sums`` passed on 74 files.

A clean clone of c410df0, whose flow files are those of the release, with an empty build folder
of its own, then ran ``make signoff-eco2`` end to end: the 2.0 tile and top from synthesis, the
metal-only ECO of 2.1, their hand-off views, and the sign-off command on the tile and then on 2.1
(make-signoff-eco2-01). It ended with exit 0 after 2,477 s::

    SIGNOFF PASS ekf_tile_1ghz: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS ekf_engine-eco2: 31 passed; not applicable: lock, antenna, faults

with record 14 of 14 and 17 of 17, frozen 17 of 17, and the recorded figures: the tile's setup
+48.1 ps and hold +6.1 ps, 2.1's setup +24.152 ps and hold +8.564 ps. The lock check had no locked
copy to compare with in that checkout. ``make handoff handoff-1.1 handoff-2.0 handoff-2.1`` and
``make check-layout-sums`` then built 1.0 and 1.1 and held all four releases to the recorded sums
in 436 s (rebuild-3.0-02)::

    layout sums: PASS, 74 files as recorded

Continuous integration
----------------------

CI from a clean clone of 9be602d with an empty HOME failed one step of 19 in 669 s (ci-3.0-01):
the gate of the 3.0 top's global placement counted the timer's note, at its first update, that
the top ties the tiles' ``cmd_stall`` inputs, as a line of ``check_setup``. The gate now brings the
timer up to date before ``check_setup`` and prints that note apart (0fbf457); on CI's placement it
then passed all eight items. The tests of the derivative's reference model joined CI at c410df0.

CI passed on a474f20, the release, from a clean clone with an empty HOME, in 604 s (ci-3.0-02):
all 20 steps, among them ``function-engine-3.0`` in 18 s, ``model-3.0`` in 2 s,
``place-top-3.0`` in 49 s, ``gate-3.0`` in 1 s and ``early-engine-3.0`` in 125 s.
