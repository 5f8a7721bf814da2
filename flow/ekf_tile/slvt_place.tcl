# Tile SLVT swap on the placed, repaired netlist, ideal clocks

load_stage 8_detail_place
estimate_parasitics -placement
swap_slvt "placement" 0
detailed_placement
check_placement -verbose
global_connect
save_stage 8_detail_place 1
write_verilog $build/8_detail_place.v
