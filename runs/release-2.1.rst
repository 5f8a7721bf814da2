release-2.1: sign-off of the metal-only ECO, and 1.0, 1.1 and 2.0 from a clean checkout
=========================================================================================

Release 2.1 is the ECO of run eco2-01 on release 2.0's routed top. Its configuration is
``signoff/ekf_engine_eco2.toml`` (``ekf_engine-eco2``), with the locked limits of 2.1 and the
engine's shared settings. Its levels check reads the tile's sign-off run of 2.0.

2.0 from a clean checkout
-------------------------

This session's checkout started with an empty build folder. ``make signoff-2.0`` built both
levels of 2.0 from synthesis to GDS with their hand-off views and ran the sign-off command on the
tile and then the top (make-signoff-2.0-01, 0b57d50, 8 threads). It ended with exit 0 after
3,640 s::

    SIGNOFF PASS ekf_tile_1ghz: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS ekf_engine_1ghz: 31 passed; not applicable: frozen, antenna, faults

The record checks passed 14 of 14 and 17 of 17, and the rebuilt checks found the 15 committed
views of 2.0 equal to the ones built. The top gave setup +24.153 ps at SS, hold +8.564 ps at FF
and 133.83 mW, the figures of signoff-top-2.0-01. This is the start of the ECO (eco2-01).

Sign-off of 2.1
---------------

The recorded run (signoff-eco2-01, 8 jobs, 2,318 s) and the release run (signoff-eco2-02,
commit 9879f6c, 2,098 s) passed every check::

    SIGNOFF PASS ekf_engine-eco2: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS ekf_engine-eco2: 32 passed; not applicable: antenna, faults

with the release run's record check 17 of 17 within 2% of ``runs/signoff.csv``. After the
release run the ECO sessions' common setup moved into one file, which rebuilt the same DEF,
netlist and views (``make check-layout-sums``), and the records were added. The release run was
repeated on that commit, 8c9050d, which is release 2.1 (signoff-eco2-03, 1,885 s)::

    SIGNOFF PASS ekf_engine-eco2: 32 passed; not applicable: antenna, faults

CI passed on d87716a from a clean clone with an empty HOME, in 651 s (ci-2.1-01), the new
``function-engine-2.1`` step in 20 s of it.

====================  ========================  =======================
figure                2.0 (signoff-top-2.0-01)  2.1 (signoff-eco2-01)
====================  ========================  =======================
setup at SS           +24.153 ps                +24.152 ps
hold at FF            +8.564 ps                 +8.564 ps
power, of it leakage  133.83 mW, 1.59 mW        133.83 mW, 1.59 mW
IR drop               0.34%                     0.34%
wire length, vias     1,109,110 um, 1,053,681   1,109,708 um, 1,054,185
cells placed          75,892                    75,892
====================  ========================  =======================

Setup and hold stand where they were: the worst setup path moved by 0.001 ps and the worst hold
path not at all, since the change reaches the response register only through its early select
inputs. The frozen check passed its 17 items, with the goals ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 26. The
equivalence check proved the ECO's netlist equal to the synthesis of the patched RTL, with
``scan_en`` held at 0, and the bench, gate simulation, coverage (100% of lines, 99.9% of
branches) and mutants (27 of 30, 18 of 20 in control) ran on the patched tree. The survivors are
2.0's: 6, 19 and 104 stay argued, and 23 and 106 are the ones that ``make prove-survivors``
proved equal to the RTL in mutants-01, which was not run again.

2.0's bench on the 2.1 netlist
------------------------------

``make bench-2.0-on-2.1`` (bench-2.1-01) ran release 2.0's testbench and cases, unchanged, on the
RTL of 2.1 and, by gate simulation, on its synthesis and its routed netlist. Ten of the eleven
runs pass on all three. The status run fails on all three at the same ten reads, each a read of
2,046 after a failing batch that 2.0 expects with bit 8 clear::

    [7920] ERROR covariance word 2046: expected c000000700000018, got c000000700000118
    [11574] ERROR covariance word 2046 read 0 edges from the status word first offered: expected c00000100000001b, got c00000100000011f, ...

These are the reads that 2.1's status case now expects with bit 8 set. They stay listed here;
no other run or read differs.

Project checks of 2.1
---------------------

``make signoff-checks-2.1`` runs the engine's checks on the ECO (checks-2.1-01, on the recorded
run's outputs)::

    PASS setup/func/SS: WNS 24.280 ps, TNS 0.000 ps
    PASS hold/func/FF: WNS 8.573 ps, TNS 0.000 ps
    PASS skew_derated/func/SS: latest 384.6 ps x 1.05 = 403.8 ps, earliest 321.2 ps x 0.95 = 305.1 ps, 98.7 ps across both levels, at most 100 ps
    PASS tile_pins/func/SS: 8 tile clock pins from 211.4 ps (u_tile2) to 219.0 ps (u_tile5) late, 7.6 ps apart late and 6.5 ps early, at most 15 ps
    PASS chain 4: 3101 flops, 256 of 256 bits out of scan_out[4] after exactly 3101 edges
    SCAN_SHIFT PASS: ekf_engine, 16 chains
    BANK_BOUND PASS
    XPROP PASS: control outputs known in all 3543 checked cycles, 14 result words
    PASS ekf_engine: SLVT 2.2% of cells, at most 28%
    PASS in_use: 12 of 12 spare cells listed as in use found in their groups
    SPARES PASS: ekf_engine
    TIMING_MODEL PASS

The clock spreads are 2.0's: 63.4 ps raw and 98.7 ps derated at SS, 40.1 and 61.8 ps at FF, so
the derated spread at SS still has 1.3 ps to spare. The floorplan check failed one item::

    FAIL routing_layers: settings up to M7, database up to level -1, 0 signals above M7

The ECO's finish session had saved a database read from the DEF, which holds no routing layers.
It now sets the flow's layers first. The ECO ran again to the same DEF and the same views byte
for byte, and the floorplan check then passed every item, with the outline and all 313 ports
equal to 2.0's abstract and 11,695 scan flops on the chains, the spare in use among them
(checks-2.1-02, 22bd122). The spare check without the list of cells in use fails on groups 44
and 46, as it should.

Hand-off of 2.1
---------------

``make handoff-2.1`` wrote the engine's views from the ECO's finished database (handoff-2.1-01).
The abstract equals 2.0's in all 315 pins, the outline and the obstructions::

    lef: 1 macros, 315 pins in views/2.0/ekf_engine/ekf_engine.lef, 0 pin or outline differences
    LEF PASS

All 627 arcs of the models are in both releases', with no pin's capacitance changed. At SS 508
arcs moved, the most by 5.29 ps (``cov_rsp_data[63]``, clock to output), and at FF 464, the most
by 2.25 ps. The four constraint files pass in the timer, and the models are within 2.70 ps of the
routed netlist at every port group.

1.0, 1.1 and 2.0 from the same checkout
---------------------------------------

In the same build folder, ``make handoff handoff-1.1`` built both levels of 1.0 and the ECO of
1.1 from synthesis with their views (rebuild-2.1-01, exit 0 after 511 s). All 44 committed views
of the four releases, 15 of 1.0, 7 of 1.1, 15 of 2.0 and 7 of 2.1, came out byte for byte equal
to the ones built. ``runs/layout-sums.txt`` now holds the SHA-256 of each release's final DEFs,
netlists and views from this build, 74 files, and ``make check-layout-sums`` passes on it and
fails on a changed sum. The GDS files are left out, since their header holds the time they were
written. ``make signoff`` and ``make signoff-eco1`` were not run again in this session; their
layouts and views are the ones compared here.
