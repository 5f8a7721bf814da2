# Shiyan-EKF

Shiyan-EKF is the extended Kalman filter covariance update engine of a visual-inertial odometry
chip, built as an ASAP7 hard macro at 900 MHz. It takes Jacobian rows and residuals on a 64-bit
packet stream, forms the innovation covariance, factors it by Cholesky, returns the state
correction on a result stream, and applies the Joseph-form update to an 88-state covariance held
in eight SRAM banks. The top level `ekf_engine` holds twelve `fakeram_256x64` banks, the
crossbar, the broadcast bus, the factor unit and the sequencer, and eight copies of the hardened
tile `ekf_tile`, each with two FP32 fused multiply-add lanes.

![The routed tile](doc/images/ekf_tile.png)

The design is not signed off. The table gives each target with the measured figure, the run
and the commit that made it, and whether it is closed.

## Targets and results

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Batch time, m = 8, n = 88 | 10,000 cycles | 9,765 cycles (first measurement beat to the trailer) | bench `+test=workload`, 9720c1f | closed |
| Batch estimate before the RTL | under 10,000 with margin | 9,660 cycles at LANES = 2 (3.4% margin) | `model/ekf_schedule.py`, 64f0dcf | closed |
| Tile setup at SS after placement | within about 5% of 1,111 ps | +21.5 ps | tile-place-04, 6f175b9 | closed |
| Top setup at SS after placement | within about 5% of 1,111 ps | -40.5 ps, TNS -0.14 ns | top-place-16, RTL of 9720c1f | closed |
| Size, about 209,000 placed cells | nearest at LANES 1 to 3 | 213,900 synthesized (8 x 20,234 + 52,030) at LANES = 2 | tile-syn-05, top-place-16, lanes-sizing | closed |
| Top cell ceiling | 51,000 logic cells (1.5 x 34,000) | 52,030 synthesized, buffers included | top-place-16 | open: measured by the sign-off size check at routing |
| Tile utilization | 62% | 61.3% after the scan swap, 64.3% after repair | tile-place-04 | closed |
| SLVT share | 28% of cells per level | 0% (the flow uses LVT and RVT only) | `scripts/slvt_share.tcl` on the routed tile and placed top | closed at placement |
| Floorplan and scan targets | pin sides, orientation, channels at most 10 um, chains | all items pass at both levels | `scripts/check_floorplan.tcl`, a56d3e5 | closed at placement |
| Bank read to tile operand | 4 cycles | exactly 4, by RTL assertion in every bench run and by netlist trace | bench, `scripts/bank_bound.tcl` | closed |
| Mutants, engine | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off mutants check, 74be22f | closed |
| Clock, routing, IR drop, DRC, LVS, skew across levels | the specification's limits | not yet measured on the top | | open |
| Sign-off | SIGNOFF PASS at both levels | not run in full on the top | | open |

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
design, bench and mutants checks on both levels, the tile's flow through placement with its
gates, the equivalence proof of the placed tile, the floorplan check and the early sign-off
runs.

| Target | What it does |
|---|---|
| `make test` | lock, design description and testbench of both levels through the sign-off command |
| `make place-tile`, `make place-top` | synthesis, floorplan and placement of each level, a database after each stage |
| `make gds-tile views-tile` | the tile's clock tree, routing, GDS and its LEF and Liberty at SS, TT and FF |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make early` | the sign-off command's constraint and tap checks before routing |
| `make ci` | continuous integration |

`build/` may be a link to a folder outside the checkout. A stage is redone when the content of
its inputs changes. `tests/run_bench.sh` runs the testbench alone in about 15 seconds.

## Documents

- [Specification](doc/specification.rst): arithmetic, order of computation, schedule, clocking,
  floorplan, and the changes from the plan.
- [Interface](doc/interface.rst): ports, packets, address map, error codes, reset, and the tile's
  commands.
- [Design review](doc/design_review.rst): the findings and the tests that cover them.
- [runs/](runs/): one table of every run and a record of each run that decided something.
