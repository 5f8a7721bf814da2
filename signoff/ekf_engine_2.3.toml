# Engine sign-off configuration of release 2.3, the 1.0 GHz grade with the port transfer and tile
# reset mends

# Release 2.3 builds the grade's top again from 2.1's tree with both mends, which make patches in its
# folder, and is judged against that tree's RTL, synthesis and bench, at the grade's limits. Its
# tiles are 2.0's, unchanged.
include = ["signoff/ekf_engine_1ghz.limits.toml", "signoff/ekf_engine_common.toml"]
name = "ekf_engine_2.3"
design = "build/ekf_engine_2.3/design.json"

[files]
synth = "build/ekf_engine_2.3/synth.v"
def = "build/ekf_engine_2.3/final.def"
gds = "build/ekf_engine_2.3/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ekf_engine_2.2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_engine_2.2.sdc"]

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

# hand-off views of release 2.3, committed beside the earlier releases' and rebuilt by make handoff-2.3
[[rebuilt]]
committed = "views/2.3/ekf_engine/*.lef"
built = "build/handoff/2.3/ekf_engine/*.lef"

[[rebuilt]]
committed = "views/2.3/ekf_engine/*.lib"
built = "build/handoff/2.3/ekf_engine/*.lib"

[[rebuilt]]
committed = "views/2.3/ekf_engine/*.sdc"
built = "build/handoff/2.3/ekf_engine/*.sdc"
