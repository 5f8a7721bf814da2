# Tile global route

set ::clock_tree_built 1
load_stage 9_cts

# Route signals and clocks on M2 to M6, the tile's layers. A quarter of each layer is held back for
# the detailed router's vias and pin access.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $build/congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_corners "global route"

# Repair setup and hold again on the routed wires, and update the routes of what moved.
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Cure antenna faults on the guides, and check what remains.
repair_antennas
set antennas [check_antennas]
puts "global route: $antennas nets break the antenna rules"

# Join the supplies of the repair cells.
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners "global route repaired"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_design_area

save_stage 10_global_route
