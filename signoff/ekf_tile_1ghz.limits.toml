kind = "block"
kit = "asap7"
# The 1.0 GHz grade of the tile, in the outline fixed at release 1.0's RTL freeze (76.14 um square).
cells = 48000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 5800

[[goal]]
figure = "die_width_um"
min = 76.13
max = 76.15

[[goal]]
figure = "die_height_um"
min = 76.13
max = 76.15
