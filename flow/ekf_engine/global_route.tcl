# Engine global route

set ::clock_tree_built 1
load_stage 10_cts

# Route signals on M2 to M7, the top's layers: M8 and M9 carry power alone. The clock's trunk
# nets keep to M5 and above, whose wire values the tree was built with: on the lower layers the
# trunk across the spine came out up to 200 ps late.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Hold back a quarter of each upright layer for the detailed router's vias and pin access, but
# only a tenth of M2, M4 and M6. Over the tiles no level layer is free, so every wire between the
# west banks and tiles and the centre crosses the spine on those three: about 3,000 nets, against
# 2,409 tracks with a quarter held back. The route is kept when some gcells stay over, and the
# detailed router settles them.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $upright_adjustment
dict for {layer adjustment} $level_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/congestion.rpt -verbose -allow_congestion

# timing on the global routes
estimate_parasitics -global_routing
report_corners "global route"

# Repair setup and hold again on the routed wires, and update the routes of what moved. The
# limits of slew and load were mended after the tree.
set hold_margin 10
global_route -start_incremental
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
report_clock_levels "global route"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_design_area

save_stage 11_global_route
