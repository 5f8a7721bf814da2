# Shiyan-EKF

Shiyan-EKF is the extended Kalman filter covariance update engine of a visual-inertial odometry
chip, built as an ASAP7 hard macro at 900 MHz. It takes Jacobian rows and residuals on a 64-bit
packet stream, forms the innovation covariance, factors it by Cholesky, returns the state
correction on a result stream, and applies the Joseph-form update to an 88-state covariance held
in eight SRAM banks. The top level `ekf_engine` holds twelve `fakeram_256x64` banks, the
crossbar, the broadcast bus, the factor unit and the sequencer, and eight copies of the hardened
tile `ekf_tile`, each with two FP32 fused multiply-add lanes.

![The routed top level, eight tiles around the spine of SRAMs and central logic](doc/images/ekf_engine.png)

The tile is signed off; the top is not. The top reaches a merged GDS, but its detailed route
still has router violations where the spine's traffic crosses the west half, and its layout was
built from the RTL of 01:55 UTC, before the last timing and reset changes. The table gives each
target with the measured figure, the run and the commit that made it, and whether it is closed.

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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks: setup +35.7 ps SS, hold +6.4 ps FF, IR drop 0.16% (limit 1.0%), 0 DRC | signoff-tile-03, cf8be35 | closed |
| Top routing | no router violation | 3,386 violations left by a hand-stopped route of the RTL of 01:55 (top-route-02); 26,135 when the current RTL's route ended its time limit (top-route-03), all in the spine's west half | top-route-02, -03 | open: the floorplan needs more horizontal tracks where the spine's traffic crosses |
| Top timing, flat across both levels | 1,111 ps at SS, hold at FF | setup +35.7 ps SS, hold +4.2 ps FF, both modes, with each tile's parasitics | `scripts/flat_timing.sh` on signoff-top-01's netlist and SPEF | measured on a layout older than the RTL |
| Clock skew across both levels | 100 ps | 228.9 ps at SS, 140.2 ps at FF between registers on one path: the factor unit's gated register file is clocked late | `scripts/flat_timing.sh`, signoff-top-01 | open |
| Bank read to operand on the routed netlist | exactly 4 edges | 4 for every SRAM bit that reaches a tile operand register | `scripts/bank_bound.tcl`, signoff-top-01 | closed |
| Top sign-off | SIGNOFF PASS | first full run: slack (42 items, both modes, SS/TT/FF), IR drop, size, structure, bench, coverage, crossings, grid, placement, power and macros pass; LVS, electrical, equivalence, rtl and clock slew fail, each in `signoff/pending` | signoff-top-01 | open |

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
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make early` | the sign-off command's constraint and tap checks before routing |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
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
