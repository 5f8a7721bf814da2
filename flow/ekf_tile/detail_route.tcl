# Tile detailed route

set ::clock_tree_built 1
load_stage 10_global_route

# route on the guides, within the tile's layers
detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# count what the router left
set violations [count_violations $build/route_drc.rpt]
puts "detailed route: $violations violations"

# Repair antennas that the routed wires break, and route the repairs.
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $build/route_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    set antennas [check_antennas]
}
puts "detailed route: $antennas nets break the antenna rules"
global_connect

save_stage 11_detail_route
