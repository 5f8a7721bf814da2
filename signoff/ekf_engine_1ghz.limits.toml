kind = "block"
kit = "asap7"
# The 1.0 GHz grade of the engine, in the outline and pins of release 1.1. The neighbours' delays
# outside the ports keep their picoseconds, since the wires that set them don't get shorter.
cells = 104000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cov_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

[[goal]]
figure = "bench_batch_cycles"
max = 10000

[[goal]]
figure = "die_area_um2"
max = 97200

[[goal]]
figure = "die_width_um"
min = 359.95
max = 359.98

[[goal]]
figure = "die_height_um"
min = 269.99
max = 270.01
