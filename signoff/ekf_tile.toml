# Tile sign-off configuration

include = ["signoff/ekf_tile.limits.toml", "signoff/ekf_tile_common.toml"]
design = "designs/ekf_tile.json"

[files]
synth = "build/ekf_tile/synth.v"
def = "build/ekf_tile/final.def"
gds = "build/ekf_tile/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ekf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_tile.sdc"]

# port budgets of the functional mode
[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "bcast_*"
modes = ["func"]
input_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[power]
mode = "func"
workload = "+test=workload +cases=tests/cases/tile/workload"

# hand-off views, committed for integration and rebuilt by make handoff
[[rebuilt]]
committed = "views/ekf_tile/*.lef"
built = "build/handoff/ekf_tile/*.lef"

[[rebuilt]]
committed = "views/ekf_tile/*.lib"
built = "build/handoff/ekf_tile/*.lib"

[[rebuilt]]
committed = "views/ekf_tile/*.sdc"
built = "build/handoff/ekf_tile/*.sdc"
