signoff-top-04: full sign-off of the top at e3d720f
===================================================

``signoff run signoff/ekf_engine.toml -j 8 --record`` on the layout of top-route-08 (commit
e3d720f, with the bench case of 17700af) and the tile of signoff-tile-04 ended in SIGNOFF OPEN
after 56 minutes: 28 checks passed, and the only miss is the size check, which stands in
``signoff/pending``. Its figures replace signoff-top-03's in ``runs/signoff.csv``. Lines from the
report::

    OPEN  size         1 of 2 items passed
            fail cells: 52082 cells (at most 51000), buffers and ties aside; 34000 planned
    PASS  coverage     19 of 19 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  rtl          6 of 6 items passed, 427 s
    PASS  gatesim      16 of 16 items passed, 720 s
    PASS  lvs          7 of 7 items passed, 908 s
    PASS  electrical   13 of 13 items passed, 932 s
    PASS  slack        42 of 42 items passed, 938 s
    PASS  ir           2 of 2 items passed, 1510 s
    PASS  clocks       10 of 10 items passed, 1714 s
    PASS  routing      6 of 6 items passed, 2356 s
    PASS  mutants      2 of 2 items passed, 2996 s
    PASS  drc          3 of 3 items passed, 3375 s
            note: the deck ran on 195 of the die's 972 windows; --seed draws others
            note: 309062 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ekf_engine (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  =======================================
figure                                 value
=====================================  =======================================
setup slack, func SS / TT / FF         +102.1 / +229.4 / +294.8 ps
hold slack, func SS / TT / FF          +29.8 / +19.0 / +9.6 ps
clock latency, skew, clock-pin slew    409.6 ps, 26.1 ps, 40.0 ps (SS)
port register skew                     12.9 ps
static IR drop                         0.21% (1.5 mV), limit 2.0%
power at the workload                  101.9 mW, of which the SRAMs 84.5 mW
cells, all levels                      213,930 (top 52,180 synthesized)
placed cells, router violations, DRC   72,387, 0, 0 (309,062 stock markers not judged)
mutants caught                         27 of 30, 18 of 20 in control
=====================================  =======================================

The project's own checks ran on this run's outputs and signoff-tile-04's with ``make
signoff-checks``, one at a time, and all passed:

- Flat timing across both levels, both modes: setup +35.7 ps at SS, hold +6.8 ps at FF. The
  clock's arrival over every register and SRAM clock pin spans 75.9 ps at SS and 36.6 ps at FF
  without derates, against 100 ps; with the early derate on the earliest pin and the late one on
  the latest it spans 116.4 and 60.3 ps.
- Scan shift through the 16 chains of 3,098 or 3,099 flops, each bit out after exactly its
  chain's length, and through the tile's two chains.
- Bank read to tile operand register: exactly four edges for every SRAM bit that reaches one.
- SLVT share 0% at both levels, and the floorplan and scan targets of both placed levels.
- Four-state simulation: no control output unknown in the 1,377 cycles checked after reset.

The five mutant survivors (6, 19, 23, 103 and 110) are those of signoff-top-03, where the
reasons each cannot change an output are given; mutant 102 is now caught.
