# Engine sign-off configuration of release 3.2, the 48-state derivative on 128-word banks

# The derivative is built from 2.1's tree with the derivative's patch and the port transfer and
# tile reset mends, which make applies in its folder, and judged against that tree's RTL, synthesis
# and bench. Its tiles are 2.0's, unchanged.
include = ["signoff/ekf_engine_n48.limits.toml", "signoff/ekf_engine_common.toml"]
name = "ekf_engine_n48"
design = "build/ekf_engine_n48/design.json"

[files]
synth = "build/ekf_engine_n48/synth.v"
def = "build/ekf_engine_n48/final.def"
gds = "build/ekf_engine_n48/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ekf_engine_n48.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_engine_n48.sdc"]

# the 128-word SRAM, with the project's own simulation model in the derivative's tree
[[macro]]
name = "fakeram7_128x64"
model = ["build/ekf_engine_n48/tree/rtl/models/fakeram7_128x64.sv"]

# the 2.0 tile, unchanged, with its own run
[[macro]]
name = "ekf_tile"
lef = "build/ekf_tile_1ghz/views/ekf_tile.lef"
gds = "build/ekf_tile_1ghz/final.gds"
lib = { slow = "build/ekf_tile_1ghz/views/ekf_tile_ss.lib", typical = "build/ekf_tile_1ghz/views/ekf_tile_tt.lib", fast = "build/ekf_tile_1ghz/views/ekf_tile_ff.lib" }
report = "build/signoff/ekf_tile_1ghz/report.json"

[power]
mode = "func"
workload = "test=workload,cases=bench"

# hand-off views of release 3.2, committed beside the earlier releases' and rebuilt by make handoff-3.2
[[rebuilt]]
committed = "views/3.2/ekf_engine/*.lef"
built = "build/handoff/3.2/ekf_engine/*.lef"

[[rebuilt]]
committed = "views/3.2/ekf_engine/*.lib"
built = "build/handoff/3.2/ekf_engine/*.lib"

[[rebuilt]]
committed = "views/3.2/ekf_engine/*.sdc"
built = "build/handoff/3.2/ekf_engine/*.sdc"
