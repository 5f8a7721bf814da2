# Engine sign-off configuration

include = ["signoff/ekf_engine.limits.toml", "signoff/ekf_engine_common.toml"]
design = "design.json"

# The layout's folder can be set with -D engine_build=FOLDER, to judge a trial build beside the main one.
[vars]
engine_build = "build/ekf_engine"

[files]
synth = "$engine_build/synth.v"
def = "$engine_build/final.def"
gds = "$engine_build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ekf_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_engine.sdc"]

# the tile, hardened
[[macro]]
name = "ekf_tile"
lef = "build/ekf_tile/views/ekf_tile.lef"
gds = "build/ekf_tile/final.gds"
lib = { slow = "build/ekf_tile/views/ekf_tile_ss.lib", typical = "build/ekf_tile/views/ekf_tile_tt.lib", fast = "build/ekf_tile/views/ekf_tile_ff.lib" }

[power]
mode = "func"
workload = "test=workload"

# hand-off views, committed for integration and rebuilt by make handoff
[[rebuilt]]
committed = "views/ekf_engine/*.lef"
built = "build/handoff/ekf_engine/*.lef"

[[rebuilt]]
committed = "views/ekf_engine/*.lib"
built = "build/handoff/ekf_engine/*.lib"

[[rebuilt]]
committed = "views/ekf_engine/*.sdc"
built = "build/handoff/ekf_engine/*.sdc"
