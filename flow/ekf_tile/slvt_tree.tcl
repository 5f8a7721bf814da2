# Tile SLVT swap behind the clock tree, at the slow corner

set ::clock_tree_built 1
load_stage 9_cts
estimate_parasitics -placement
swap_slvt "clock tree" 0
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners "slvt swap"
save_stage 9_cts
