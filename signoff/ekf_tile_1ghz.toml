# Tile sign-off configuration of the 1.0 GHz grade (release 2.0)

# The grade's tile is built from the tree of release 1.1 that make patches in the engine's grade
# folder, and judged against that tree's RTL, bench and case files.

include = ["signoff/ekf_tile_1ghz.limits.toml", "signoff/ekf_tile_common.toml"]
design = "build/ekf_tile_1ghz/design.json"

[files]
synth = "build/ekf_tile_1ghz/synth.v"
def = "build/ekf_tile_1ghz/final.def"
gds = "build/ekf_tile_1ghz/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ekf_tile_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_tile_1ghz.sdc"]

# port budgets of the functional mode
[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "bcast_*"
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[power]
mode = "func"
workload = "+test=workload +cases=build/ekf_engine_1ghz/tree/tests/cases/tile/workload"

# hand-off views, committed for integration and rebuilt by make handoff-2.0
[[rebuilt]]
committed = "views/2.0/ekf_tile/*.lef"
built = "build/handoff/2.0/ekf_tile/*.lef"

[[rebuilt]]
committed = "views/2.0/ekf_tile/*.lib"
built = "build/handoff/2.0/ekf_tile/*.lib"

[[rebuilt]]
committed = "views/2.0/ekf_tile/*.sdc"
built = "build/handoff/2.0/ekf_tile/*.sdc"
