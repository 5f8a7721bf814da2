# Release 2.1 of the engine: a metal-only change of release 2.0's routed top. It keeps every limit
# of the 1.0 GHz grade, and its base layers: no cell is added, removed, resized or moved, so the
# change is made of the spare cells that 2.0 placed, and of wires on M1 to M5. The configuration
# gives the start, which is the final database that 2.0 was signed off on.
include = "signoff/ekf_engine_1ghz.limits.toml"

[frozen]
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
