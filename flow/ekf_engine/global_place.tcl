# Engine global placement

load_stage 6_scan_swap

# Place for timing and routability at a density that spreads the top's logic over the spine.
global_placement -timing_driven -routability_driven -density $place_density

save_stage 7_global_place
