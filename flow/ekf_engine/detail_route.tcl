# Engine detailed route

set ::clock_tree_built 1
load_stage 11_global_route

# Route on the guides, within the top's signal layers. The last few hundred violations in the
# crowded centre of the spine take the router longer than the rest of the die, so the tool include
# may bound its time in ROUTE_OPTIONS.
set route_options {}
if {[info exists ::env(ROUTE_OPTIONS)]} {
    set route_options $::env(ROUTE_OPTIONS)
}
detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1 {*}$route_options

# count what the router left
set violations [count_violations $build/route_drc.rpt]
puts "detailed route: $violations violations"

# Repair antennas that the routed wires break, and route the repairs.
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $build/route_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1 {*}$route_options
    set violations [count_violations $build/route_drc.rpt]
    set antennas [check_antennas]
}
puts "detailed route: $violations violations, $antennas nets break the antenna rules"
global_connect

save_stage 12_detail_route
