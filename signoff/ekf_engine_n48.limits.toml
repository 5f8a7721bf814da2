kind = "block"
kit = "asap7"
# Release 3.0, the 48-state derivative of the engine: the 1.0 GHz grade with twelve 128-word banks
# in a shorter die of the full engine's width. The neighbours' delays outside the ports are the
# full engine's, since the derivative sits in the same column beside the same blocks.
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
macro_mw = { fakeram7_128x64 = 1.5 }

# an eight-row batch at n = 48
[[goal]]
figure = "bench_batch_cycles"
max = 4000

# The outline is fixed for the chip's plan: the full engine's width, so that the derivative fits
# the same column, and 955 rows of 0.27 um, with a spine of 101.25 um between the tile rows.
[[goal]]
figure = "die_area_um2"
max = 92830

[[goal]]
figure = "die_width_um"
min = 359.95
max = 359.98

[[goal]]
figure = "die_height_um"
min = 257.84
max = 257.86
