# Shiyan-EKF

Shiyan-EKF is the extended Kalman filter covariance update engine of a visual-inertial odometry
chip, built as an ASAP7 hard macro at 900 MHz. It takes Jacobian rows and residuals on a 64-bit
packet stream, forms the innovation covariance, factors it by Cholesky, returns the state
correction on a result stream, and applies the Joseph-form update to an 88-state covariance held
in eight SRAM banks. The top level `ekf_engine` holds twelve `fakeram_256x64` banks, the
crossbar, the broadcast bus, the factor unit and the sequencer, and eight copies of the hardened
tile `ekf_tile`, each with two FP32 fused multiply-add lanes.

![The routed top level, eight tiles around the spine of SRAMs and central logic](doc/images/ekf_engine.png)

Both levels reach a merged GDS with no router violation. The tile is signed off (SIGNOFF PASS).
The top's sign-off ends OPEN with every check passing except the size check: the top's own logic
is 51,794 cells, 1.6% over the ceiling that the specification's limits give, which stays listed
in `signoff/pending`. The top is therefore not signed off. `make signoff` from a clean checkout
of c3fef06 rebuilt both levels and reproduced these results in 71 minutes (make-signoff-01). The
table gives each target with the measured figure, the run and the commit that made it, and
whether it is closed.

The RTL is frozen at commit 609a52f. A later change to `rtl/` names its reason, a run report,
a design review finding or a failing test, in its commit message and in `runs/`.

## Targets and results

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Batch time, m = 8, n = 88 | 10,000 cycles | 9,764 cycles (first measurement beat to the trailer) | bench `+test=workload`, 664cfbc | closed |
| Status word, m = 8, n = 88 | 5,888 cycles (the batch target less the Joseph update) | 5,703 cycles | bench `+test=workload`, 664cfbc | closed |
| Batch estimate before the RTL | under 10,000 with margin | 9,660 cycles at LANES = 2 (3.4% margin) | `model/ekf_schedule.py`, 64f0dcf | closed |
| Tile setup at SS after placement | within about 5% of 1,111 ps | +21.5 ps | tile-place-04, 6f175b9 | closed |
| Top setup at SS after placement | within about 5% of 1,111 ps | -7.3 ps at top-route-08; -69.5 ps with the new port logic, repaired to +64.8 ps at global route | top-route-08, e3d720f; top-route-09, 0b95ef6 | closed: the routed top meets timing |
| Size, about 209,000 placed cells | nearest at LANES 1 to 3 | 213,642 synthesized (8 x 20,234 + 51,869) at LANES = 2 | signoff-top-05, 0b95ef6 | closed |
| Top cell ceiling | 51,000 logic cells (1.5 x 34,000) | 51,794, buffers and ties aside | signoff-top-05, 0b95ef6 | open: the top's own logic came out about three times the plan's estimate, the tile under its own |
| Tile utilization | 62% | 61.3% after the scan swap, 64.3% after repair | tile-place-04 | closed |
| SLVT share | 28% of cells per level | 0% (the flow uses LVT and RVT only) | `make signoff-checks` on signoff-tile-05 and signoff-top-05 | closed |
| Floorplan and scan targets | pin sides, orientation, channels at most 10 um, chains | all items pass at both levels, 360 x 270 um top (4:3), 313 ports | `scripts/check_floorplan.tcl`, 0b95ef6 | closed |
| Bank read to tile operand | 4 cycles | exactly 4, by RTL assertion in every bench run and on the routed netlists | bench, `scripts/bank_bound.tcl` on signoff-top-05 | closed |
| Mutants, engine | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; the five survivors are argued unable to change an output (signoff-top-05) | signoff-top-06, 664cfbc | closed |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks: setup +35.7 ps SS, hold +6.4 ps FF, IR drop 0.16% (limit 1.0%), 0 DRC | signoff-tile-05 (fourth run), 664cfbc | closed |
| Top routing | no router violation | 0 violations, 21 gcell edges over the adjusted limit at global route | top-route-09, 0b95ef6 | closed |
| Top timing, flat across both levels | 1,111 ps at SS, hold at FF | setup +35.7 ps SS, hold +5.5 ps FF, both modes, with each tile's parasitics | `scripts/flat_timing.sh` on signoff-top-05 | closed |
| Clock balance across both levels | 100 ps | 75.1 ps at SS, 44.8 ps at FF without derates; 111.3 and 67.2 ps with 5% derates on the extremes | `scripts/flat_timing.sh` on signoff-top-05 | closed |
| Static IR drop at the top, with the tiles' load | 2.0% of the 3% (tile 1.0%) | 0.21%, each tile counted with its 4.47 mW from the sustained workload | signoff-top-05 | closed |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (setup +91.1 ps SS, hold +9.2 ps FF, IR drop 0.21% against 2.0%, LVS, DRC, clocks, electrical, equivalence, gate simulation, mutants, levels), size open | signoff-top-06, 664cfbc | open: size |

Figures at placement use ideal clocks, 5% OCV, 33 ps setup uncertainty and scan flops. The SRAM
timing rests on its typical-only view with a 10% derate, so every figure that includes an SRAM
path is an estimate.

## Using the repository

The project needs the sign-off command `signoff`, Verilator, Python 3 with NumPy, the ASAP7
platform of the OpenROAD flow scripts (`$FLOW_HOME`), and the synthesis, place-and-route,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names, with their
versions and the step each one runs.

The test command is

    make ci

which `.ci/run` calls after installing what is missing. It runs the sign-off command's lock,
design, bench, mutants and coverage checks on both levels, the tile's flow through placement with its
gates, the equivalence proof of the placed tile, the floorplan check and the early sign-off
runs.

| Target | What it does |
|---|---|
| `make test` | lock, design description and testbench of both levels through the sign-off command |
| `make place-tile`, `make place-top` | synthesis, floorplan and placement of each level, a database after each stage |
| `make gds-tile views-tile` | the tile's clock tree, routing, GDS and its LEF and Liberty at SS, TT and FF |
| `make global-route-top`, `make gds-top` | the top's clock tree and global route, then its detailed route, fill and merged GDS |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make early` | the sign-off command's constraint and tap checks before routing |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `make signoff-checks` | the project's own checks alone, on the sign-off command's last outputs |
| `make ci` | continuous integration |

`build/` may be a link to a folder outside the checkout. A stage is redone when the content of
its inputs changes, the thread count included: the recorded layouts were made at the default of
8 threads, and a run repeats exactly only at the same count. `tests/run_bench.sh` runs the
testbench alone in about 15 seconds, and `tests/unit/run_io.sh` and
`tests/unit/run_engine_smoke.sh` run the port units' own benches.

The project's own checks cover what the sign-off command doesn't measure: the SLVT share of each
level, a scan shift through every chain of both levels, the four-cycle bound from an SRAM to a
tile operand register on the routed netlists, a four-state simulation in which no control output
is unknown after reset, flat timing across both levels with each tile's parasitics at SS and FF
in both modes, and the floorplan and scan targets. The flat timing check judges the balance of
the clock over every register and SRAM clock pin of both levels without derates, as the
specification states it, and prints the spread with 5% derates on the two extremes beside it.
Open items stand in `signoff/pending`, a row each with its figure and cause.

## Documents

- [Specification](doc/specification.rst): arithmetic, order of computation, schedule, clocking,
  floorplan, and the changes from the plan.
- [Interface](doc/interface.rst): ports, packets, address map, error codes, reset, and the tile's
  commands.
- [Design review](doc/design_review.rst): the findings and the tests that cover them.
- [runs/](runs/): one table of every run and a record of each run that decided something.
