signoff-tile-06: the tile at RTL freeze, with its own bench as the main bench
==============================================================================

The tile was rebuilt from synthesis after the RTL change for R-03 and R-04 (93ae0f5), with the
shared flow procedures and the new eco stage (3fa6d85), and signed off with ``signoff run
signoff/ekf_tile.toml -j 10 --record`` at 15996d5.

Since that commit the tile's main bench is its own bench, whose first run replays the engine's
workload at the tile's ports (R-06). A run of the coverage and mutants checks without the
tile's extra bench, as a release judges them (tile-norel-01), had caught only 22 of 30 mutants and 12 of 20 in
control, since the engine never puts those conditions on the tile's ports. With the tile bench
as the main bench the run caught 29 of 30 and 20 of 20.

The run ended in SIGNOFF PASS, 28 checks passed and 6 not applicable, in 6 minutes::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  bench        6 of 6 items passed, 13 s
    PASS  coverage     3 of 3 items passed, 24 s
    PASS  slack        30 of 30 items passed, 85 s
    PASS  gatesim      6 of 6 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 300 s
            note: survivor 11 (all): rtl/ekf_fma_multiplier.sv:58: '~(middle & low)' stuck at 1
    PASS  power        3 of 3 items passed, 300 s
    PASS  ir           2 of 2 items passed, 342 s
    PASS  drc          3 of 3 items passed, 353 s
    SIGNOFF PASS ekf_tile: 28 passed

=========================  ==========================  ==========================
figure                     signoff-tile-05             signoff-tile-06
=========================  ==========================  ==========================
synthesized cells          20,234                      20,337
setup, SS                  +35.7 ps                    +39.0 ps
hold, FF                   +6.4 ps                     +8.5 ps
power, workload            4.47 mW (engine bench)      6.86 mW (replay)
IR drop, limit 1.0%        0.16%                       0.29%
die area, goal 5,800 um2   5,797.3 um2                 5,797.3 um2
lines, branches covered    100%, 100%                  100%, 100%
mutants caught             29 of 30, 20 of 20          29 of 30, 20 of 20
=========================  ==========================  ==========================

Setup and hold margins grew. The power and IR drop rose with the change of workload, not of the
design. The engine bench's run averaged the tile over about 60,750 cycles, in 21,700 of which the
tile's clock is stopped while P is loaded and read back, and the replay runs the tile's clock in
every cycle of one batch. The energy of a batch agrees within 1.2% (74.5 against 75.4 nJ), so
6.86 mW is the tile's power during back-to-back batches, and the top now counts each of its
eight tiles with it. The IR drop therefore grew from 0.16% to 0.29% of the supply, inside the
tile's 1.0% share.

The tile synthesizes to 103 more cells without the bypass, with 0.25% less area (2,979.8
against 2,987.2 um2). The flow's eco stage found nothing (``eco: setup +20.7 ps SS, hold +8.3 ps
FF before``). Mutant survivor 11 stays argued (mutants-01). The record check was not applicable,
since ``--record`` rewrote the tile's rows of ``runs/signoff.csv``, whose ``bench_*`` rows the
tile no longer gives.
