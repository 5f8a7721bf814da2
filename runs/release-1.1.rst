release-1.1: sign-off and release runs of the ECO, and 1.0 from a clean checkout
==============================================================================

Release 1.1 is commit 9898073, tagged ``v1.1``. Its engine is release 1.0's routed top with the status word
added by the functional ECO of eco1-01, and its tile is 1.0's. The 1.1 configuration,
``signoff/ekf_engine_eco1.toml`` (``ekf_engine-eco1``), judges the ECO layout against the patched
RTL, its synthesis and its bench.

Tile
----

The first ``make eco1`` in this checkout wrote the tile's GDS again from its unchanged DEF, since
the checkout was laid anew and the GDS rule goes by dates, and the GDS holds the time it was
written. The tile was therefore signed off again on that file before the engine, so that the
engine's levels check finds a run of the tile on the GDS it merges (signoff-tile-09)::

    SIGNOFF PASS ekf_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Its figures are signoff-tile-06's: setup +39.0 ps at SS, hold +8.5 ps at FF, IR drop 0.29%,
6.86 mW.

Sign-off of 1.1
---------------

The first run of the configuration (signoff-eco1-00) failed on the names of the new registers
and the power workload's name, as eco1-01 records. After both were mended, the recorded run
(signoff-eco1-01, 70f6932, ``--record``, 41 minutes at 8 jobs) passed every check::

    PASS  equiv        6 of 6 items passed, 327 s
    PASS  rtl          6 of 6 items passed, 628 s
    PASS  frozen       7 of 7 items passed, 597 s
    PASS  gatesim      22 of 22 items passed, 730 s
    PASS  slack        42 of 42 items passed, 873 s
    PASS  mutants      2 of 2 items passed, 2321 s
    PASS  drc          3 of 3 items passed, 2474 s
    SIGNOFF PASS ekf_engine-eco1: 31 passed; not applicable: antenna, faults, record

=========================  ===================  ===================  ==========
figure                     signoff-top-07, 1.0  signoff-eco1-01, 1.1  change
=========================  ===================  ===================  ==========
setup slack, SS            +93.0 ps             +92.3 ps             -0.7 ps
hold slack, FF             +9.9 ps              +9.0 ps              -0.9 ps
clock skew                 52.1 ps              52.1 ps              0
placed cells               73,313               73,483               +170
cell area                  10,729.2 um2         10,744.8 um2         +15.6 um2
power (workload)           121.2 mW             121.2 mW             0
IR drop                    0.30%                0.30%                0
synthesized cells          52,012               52,925               +913
DRC, router violations     0, 0                 0, 0
=========================  ===================  ===================  ==========

Neither slack lost more than 2% of the period (22 ps). The worst setup and hold paths are
start paths, whose wires moved only where the router rerouted a neighbour. The frozen figures:
196 cells added (5 registers, 88 copied gates, 103 buffers on start nets), 26 removed, 0 moved,
0 resized, 1,539 nets rerouted, with the goal of 0 on ``cells_moved`` met. The clock tree and
placement items pass with the five new registers and the 26 removed gates listed in the
configuration. The synthesized cell count is that of the patched RTL's synthesis, which is the
reference of the equivalence check and not the layout, and stays far under the ceiling of
104,000. Gate simulation ran the eleven runs of 1.1's bench on the ECO netlist, the ten runs of
1.0 unchanged among them, since none of them reads address 2,046. Mutants caught 27 of 30 and
18 of 20, with the survivors of 1.0.


Project checks
--------------

``make signoff-checks-1.1`` (checks-eco1-01) ran the project's own checks on the ECO layout, the
sign-off command's run of it and 1.0's tile, and all ten passed::

    SCAN_SHIFT PASS: ekf_engine, 16 chains
    XPROP PASS: control outputs known in all 3543 checked cycles, 14 result words
    PASS setup/func/SS: WNS 38.998 ps, TNS 0.000 ps
    PASS hold/func/FF: WNS 4.166 ps, TNS 0.000 ps
    PASS skew/func/SS: ... 88.2 ps across both levels, at most 100 ps
    TIMING_MODEL PASS
    signoff checks 1.1: PASS

Scan shift read chain 4 as 3,104 flops and chain 5 as 3,099 from the ECO stage's report, and the
four-state run took the patched RTL. Flat timing across both levels kept setup at +39.0 ps at SS,
and hold at FF rose from +3.3 to +4.2 ps. The clock spread is that of 1.0, 88.2 ps at SS and
45.5 ps at FF, and 123.7 and 67.2 ps with derates on the extremes.

Release run
-----------

The release run (signoff-eco1-02) judged commit 9898073, which holds the record of
signoff-eco1-01, with ``signoff run signoff/ekf_engine_eco1.toml --release``, in 39 minutes. It
counts no extra bench and compares the main figures with ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ekf_engine-eco1: 32 passed; not applicable: antenna, faults

Every figure equals signoff-eco1-01's: setup +92.3 ps at SS, hold +9.0 ps at FF, IR drop 0.30%,
121.2 mW, 0 DRC, 196 cells added, 26 removed, 0 moved, 1,539 nets rerouted.

Release 1.0 from a clean checkout
---------------------------------

A clone of da0717d with an empty build folder ran the flow targets (``make gds-tile views-tile
handoff-tile gds-top handoff-engine``, 6 minutes) while the first sign-off run of 1.1 went on, and was then moved
to 9898073, whose later commits change no input of 1.0's layouts. ``make signoff`` there ended
with exit 0 after 70 minutes (4,213 s), one whole sign-off run at a time. Every layout stage had
run from synthesis, and the tile's and the top's final DEF, final netlist and synthesis came out
byte for byte equal to those of this checkout, and every text view equal to the committed one in
``views/``::

    SIGNOFF PASS ekf_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS ekf_engine: 30 passed; not applicable: lock, frozen, antenna, faults
    PASS setup/func/SS: WNS 38.998 ps, TNS 0.000 ps
    PASS hold/func/FF: WNS 3.293 ps, TNS 0.000 ps
    signoff checks: PASS

The figures are those of release 1.0: setup +93.0 ps and hold +9.9 ps at the top, +39.0 ps and
+8.5 ps in the tile. The lock check was not applicable, since the clone has no locked files
beside it.

In the same clone, ``make gds-eco1 handoff-1.1`` then built release 1.1 from the committed files
in 3.5 minutes. Its patched synthesis, patch, ECO DEF and netlist came out byte for byte equal to
those that signoff-eco1-01 and signoff-eco1-02 judged, and its seven text views equal to those in
``views/1.1/``.
