signoff-top-03: full sign-off of the top, open only on size
===========================================================

``signoff run signoff/ekf_engine.toml -j 8 --record`` on the layout of top-route-07 (commit
d7308d0) with the tile of signoff-tile-04 ended in SIGNOFF OPEN after 55 minutes: 28 checks
passed, and the only miss is the size check, which stands in ``signoff/pending``. Lines from the
report::

    OPEN  size         1 of 2 items passed, 53 s
            fail cells: 52082 cells (at most 51000), buffers and ties aside; 34000 planned
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  rtl          6 of 6 items passed, 523 s
    PASS  gatesim      16 of 16 items passed, 595 s
    PASS  lvs          7 of 7 items passed, 914 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  electrical   13 of 13 items passed, 946 s
    PASS  slack        42 of 42 items passed, 950 s
    PASS  clocks       10 of 10 items passed, 1782 s
    PASS  ir           2 of 2 items passed, 2036 s
    PASS  routing      6 of 6 items passed, 2350 s
    PASS  mutants      2 of 2 items passed, 2755 s
    PASS  drc          3 of 3 items passed, 3300 s
            note: the deck ran on 195 of the die's 972 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ekf_engine (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  =======================================
figure                                 value
=====================================  =======================================
setup slack, func SS / TT / FF         +100.5 / +231.5 / +298.4 ps
hold slack, func SS / TT / FF          +31.3 / +18.6 / +8.7 ps
clock latency, skew, clock-pin slew    414.2 ps, 34.3 ps, 40.0 ps (SS)
port register skew                     16.7 ps
static IR drop                         0.21% (1.5 mV), limit 2.0%
power at the workload                  101.8 mW, of which the SRAMs 84.5 mW
cells, all levels                      213,930 (top 52,180 synthesized)
placed cells, router violations, DRC   72,803, 0, 0 (308,174 stock markers not judged)
=====================================  =======================================

The figures went to ``runs/signoff.csv`` with ``--record``. The flat timing check on this run's
netlists and parasitics passed setup and hold at SS and FF in both modes (func SS setup
+35.7 ps, FF hold +8.0 ps) and measured the clock's arrival over both levels within 82.8 ps at
SS and 47.6 ps at FF, without derates. The engine's mutants check caught 27 of 30 and 17 of 20;
of the six survivors, one is now caught by a new reset case (commit 17700af), and five cannot
change an output (the gain issuer never sets the low argument bits with P mode on tile 6, a
lane-2 P load never goes to tile 5, a configuration bit that the next word overwrites before any
reader, a broadcast valid in the cycle that the sequencer's reset clears every tile command, and
a reciprocal of a checked pivot that is always finite). Those five were shown by reasoning and
by monitors on the bench's runs, not by a proof.
