# Tile sign-off configuration

include = "signoff/ekf_tile.limits.toml"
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

# port budgets
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# memories and cells with models of their own
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[sim]
models = ["rtl/models/ICGx3_ASAP7_75t_R.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into two chains after global placement"

[power]
mode = "func"
workload = "+test=workload +cases=tests/cases/tile/workload"

# reserved command bits
[[allow]]
what = "unread_input"
names = ["cmd_arg[17]", "cmd_arg[18]", "cmd_arg[19]"]
reason = "bits 19:17 of the command argument are reserved; the sequencer drives them 0 and the tile reads no field there"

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
