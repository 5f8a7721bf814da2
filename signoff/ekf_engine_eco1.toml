# Engine sign-off configuration, release 1.1

# Release 1.1 is release 1.0's routed top with the covariance port's status word added by a
# functional ECO. It is judged against the patched RTL, its synthesis and its own bench, which make
# builds from eco/ in the layout's folder.
include = ["signoff/ekf_engine.limits.toml", "signoff/ekf_engine_common.toml"]
name = "ekf_engine-eco1"
design = "build/ekf_engine_eco1/design.json"

[files]
synth = "build/ekf_engine_eco1/synth.v"
def = "build/ekf_engine_eco1/final.def"
gds = "build/ekf_engine_eco1/final.gds"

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

# The bench's runs read their cases from the patched tree, which a plusarg names, and the run
# takes its name from its plusargs.
[power]
mode = "func"
workload = "test=workload,cases=bench"

# the ECO against release 1.0's routed layout
[frozen]
start = "build/ekf_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_result.status_last_q*", "u_result.status_seen_q*",
    "_079088_", "_079166_", "_079167_", "_079168_", "_079169_", "_079170_", "_079188_", "_079189_",
    "_079190_", "_079191_", "_079192_", "_079193_", "_079194_", "_079195_", "_079196_", "_079197_",
    "_079198_", "_079207_", "_079721_", "_079722_", "_079723_", "_079729_", "_079730_", "_079731_",
    "_079732_", "_079736_"
]
reason = "The five registers of the status word are new, so the clock tree gains five sinks, each on the leaf net of a register of the result stream unit beside it. The 26 removed gates fed only the data inputs of covariance response register bits 0 to 7, 32 to 47, 62 and 63, whose logic the ECO replaced, and nothing else read them."

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# hand-off views of release 1.1, committed beside 1.0's and rebuilt by make handoff-1.1
[[rebuilt]]
committed = "views/1.1/ekf_engine/*.lef"
built = "build/handoff/1.1/ekf_engine/*.lef"

[[rebuilt]]
committed = "views/1.1/ekf_engine/*.lib"
built = "build/handoff/1.1/ekf_engine/*.lib"

[[rebuilt]]
committed = "views/1.1/ekf_engine/*.sdc"
built = "build/handoff/1.1/ekf_engine/*.sdc"
