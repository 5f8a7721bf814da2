# Engine sign-off configuration of the 1.0 GHz grade (release 2.0)

# The grade's engine is built from the tree of release 1.1 that make patches in its folder, and
# judged against that tree's RTL, synthesis and bench. Its tiles are the grade's own.
include = ["signoff/ekf_engine_1ghz.limits.toml", "signoff/ekf_engine_common.toml"]
design = "build/ekf_engine_1ghz/design.json"

[files]
synth = "build/ekf_engine_1ghz/synth.v"
def = "build/ekf_engine_1ghz/final.def"
gds = "build/ekf_engine_1ghz/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ekf_engine_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_engine_1ghz.sdc"]

# the grade's tile, hardened and signed off in its own run
[[macro]]
name = "ekf_tile"
lef = "build/ekf_tile_1ghz/views/ekf_tile.lef"
gds = "build/ekf_tile_1ghz/final.gds"
lib = { slow = "build/ekf_tile_1ghz/views/ekf_tile_ss.lib", typical = "build/ekf_tile_1ghz/views/ekf_tile_tt.lib", fast = "build/ekf_tile_1ghz/views/ekf_tile_ff.lib" }
report = "build/signoff/ekf_tile_1ghz/report.json"

# The bench's runs read their cases from the patched tree, which a plusarg names, and the run
# takes its name from its plusargs.
[power]
mode = "func"
workload = "test=workload,cases=bench"

# hand-off views of release 2.0, committed beside 1.0's and 1.1's and rebuilt by make handoff-2.0
[[rebuilt]]
committed = "views/2.0/ekf_engine/*.lef"
built = "build/handoff/2.0/ekf_engine/*.lef"

[[rebuilt]]
committed = "views/2.0/ekf_engine/*.lib"
built = "build/handoff/2.0/ekf_engine/*.lib"

[[rebuilt]]
committed = "views/2.0/ekf_engine/*.sdc"
built = "build/handoff/2.0/ekf_engine/*.sdc"
