# Engine sign-off configuration of release 2.1, the metal-only ECO of the 1.0 GHz grade

# The ECO's layout is release 2.0's routed top with bit 8 of the status word made of spare cells
# and new wires. It is judged against the synthesis of the tree that make patches in its folder,
# and its bench runs there. Its tiles are the grade's, with their own run.
include = ["signoff/ekf_engine_eco2.limits.toml", "signoff/ekf_engine_common.toml"]
name = "ekf_engine-eco2"
design = "build/ekf_engine_eco2/design.json"

[files]
synth = "build/ekf_engine_eco2/synth.v"
def = "build/ekf_engine_eco2/final.def"
gds = "build/ekf_engine_eco2/final.gds"

# The start is the copy of release 2.0's final DEF that the ECO stage took after checking its
# SHA-256 against eco/status-failed.sha256.
[frozen]
start = "build/ekf_engine_eco2/start.def"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ekf_engine_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_engine_1ghz.sdc"]

# the grade's tile, unchanged, with its own run
[[macro]]
name = "ekf_tile"
lef = "build/ekf_tile_1ghz/views/ekf_tile.lef"
gds = "build/ekf_tile_1ghz/final.gds"
lib = { slow = "build/ekf_tile_1ghz/views/ekf_tile_ss.lib", typical = "build/ekf_tile_1ghz/views/ekf_tile_tt.lib", fast = "build/ekf_tile_1ghz/views/ekf_tile_ff.lib" }
report = "build/signoff/ekf_tile_1ghz/report.json"

[power]
mode = "func"
workload = "test=workload,cases=bench"

# hand-off views of release 2.1, committed beside the earlier releases' and rebuilt by make handoff-2.1
[[rebuilt]]
committed = "views/2.1/ekf_engine/*.lef"
built = "build/handoff/2.1/ekf_engine/*.lef"

[[rebuilt]]
committed = "views/2.1/ekf_engine/*.lib"
built = "build/handoff/2.1/ekf_engine/*.lib"

[[rebuilt]]
committed = "views/2.1/ekf_engine/*.sdc"
built = "build/handoff/2.1/ekf_engine/*.sdc"
