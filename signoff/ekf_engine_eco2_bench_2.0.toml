# Release 2.0's bench on the netlist of release 2.1, for the runs that 2.1 must pass unchanged

include = ["signoff/ekf_engine_eco2.limits.toml", "signoff/ekf_engine_common.toml"]
name = "ekf_engine-eco2-bench-2.0"
design = "build/ekf_engine_eco2/design_bench_2.0.json"

[files]
synth = "build/ekf_engine_eco2/synth.v"
def = "build/ekf_engine_eco2/final.def"
gds = "build/ekf_engine_eco2/final.gds"

[frozen]
start = "build/ekf_engine_eco2/start.def"

[[mode]]
name = "func"
sdc = ["constraints/ekf_engine_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_engine_1ghz.sdc"]

[[macro]]
name = "ekf_tile"
lef = "build/ekf_tile_1ghz/views/ekf_tile.lef"
gds = "build/ekf_tile_1ghz/final.gds"
lib = { slow = "build/ekf_tile_1ghz/views/ekf_tile_ss.lib", typical = "build/ekf_tile_1ghz/views/ekf_tile_tt.lib", fast = "build/ekf_tile_1ghz/views/ekf_tile_ff.lib" }
report = "build/signoff/ekf_tile_1ghz/report.json"
