# Tile global placement

load_stage 5_scan_swap

# Place for timing and routability at the density that leaves room for repair buffers.
global_placement -timing_driven -routability_driven -density $place_density

save_stage 6_global_place
