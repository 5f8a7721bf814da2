# Tile sign-off settings of every release

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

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

# reserved command bits
[[allow]]
what = "unread_input"
names = ["cmd_arg[17]", "cmd_arg[18]", "cmd_arg[19]"]
reason = "bits 19:17 of the command argument are reserved; the sequencer drives them 0 and the tile reads no field there"
