# Engine SLVT swap on the placed, repaired netlist, ideal clocks

# Swap only what misses by over 40 ps here. Placement wires came out about 100 ps slower than the
# routed ones in release 1.0 (top-place-19 against top-route-04), and the tree swaps again.

load_stage 9_detail_place
estimate_parasitics -placement
swap_slvt "placement" -40
detailed_placement
check_placement -verbose
global_connect
save_stage 9_detail_place 1
write_verilog $build/9_detail_place.v
