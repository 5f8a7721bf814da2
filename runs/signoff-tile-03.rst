signoff-tile-03: full sign-off of the tile
==========================================

``signoff run signoff/ekf_tile.toml --record -j 6`` on commit cf8be35 (RTL of fe6eb9e, the tile
routed in tile-route-04's flow) ended in SIGNOFF PASS, 26 checks passed and 8 not applicable,
in 35 minutes. Its figures are in ``runs/signoff.csv``. Lines from the report::

    PASS  equiv        5 of 5 items passed
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  slack        30 of 30 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
            note: 16586 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ekf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

===============================  ======================================
figure                           value
===============================  ======================================
setup slack, func SS / TT / FF   +35.7 / +154.2 / +193.3 ps
hold slack, func SS / TT / FF    +30.9 / +17.2 / +6.4 ps
setup slack, shift SS            +4,752.7 ps
clock latency, skew              166.4 ps, 15.7 ps
port register skew               8.7 ps
static IR drop                   0.16% (1.1 mV), limit 1.0%
power at the workload            4.47 mW
placed cells, utilization        23,592, 67.7% (cells, taps over the core)
router violations, DRC           0, 0 (16,586 stock markers not judged)
===============================  ======================================

Two earlier runs led here. signoff-tile-01 (RTL of 6f175b9) failed gate simulation, because
the RTL assertions of the bank control fired at the first clock edge from an all-ones start
(the units' reset was a registered copy of the synchronizer's output), and the structure check,
on the tile's three reserved command bits; both were mended (fe6eb9e, and an allowance with
its reason). signoff-tile-02 failed only mutants, 22 of 30, since the engine never drives the
tile's P-mode loads on lanes 0 and 1 or a command with its valid low; the tile's own bench
(cf8be35) catches 29 of 30.

The DRC deck ran on 36 of 64 windows, as the command draws them. The tile's timing views for the
top came from this layout, each corner in a session of its own.
