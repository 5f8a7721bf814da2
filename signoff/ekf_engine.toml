# Engine sign-off configuration

include = "signoff/ekf_engine.limits.toml"
design = "design.json"

[files]
synth = "build/ekf_engine/synth.v"
def = "build/ekf_engine/final.def"
gds = "build/ekf_engine/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ekf_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_engine.sdc"]

# port budgets beside the specification's
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the asynchronous reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held inactive by the tester while the chains shift"

# memories, hardened blocks and cells with models of their own
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "ekf_tile"
lef = "build/ekf_tile/ekf_tile.lef"
gds = "build/ekf_tile/final.gds"
lib = { slow = "build/ekf_tile/ekf_tile_ss.lib", typical = "build/ekf_tile/ekf_tile_tt.lib", fast = "build/ekf_tile/ekf_tile_ff.lib" }

[sim]
models = ["rtl/models/ICGx3_ASAP7_75t_R.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[power]
mode = "func"
workload = "test=workload"
