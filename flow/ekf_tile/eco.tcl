# Tile post-route ECO

set ::clock_tree_built 1
set eco_start [clock seconds]
load_stage 11_detail_route

# time the routed wires at both corners
lassign [eco_slack before] setup hold

# Pass a layout that meets both on as it was read, byte for byte. The copy keeps the routed
# database's time, so it is given the present time, or make would take it as out of date.
if {$setup >= 0 && $hold >= 0} {
    puts "eco: no violation found, nothing changed"
    file copy -force $build/11_detail_route.odb $build/11_eco.odb
    file mtime $build/11_eco.odb [clock seconds]
    puts "saved: $build/11_eco.odb"
    return
}

# Repair on the extracted wires with the route stages' hold margin. The changed nets are routed
# within the tile's layers, with the global route's share of each layer held back.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
set hold_margin 10
eco_repair $setup $hold $hold_margin
global_route -end_incremental
global_connect

# route the changed nets
detailed_route -output_drc $build/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $build/eco_route_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    set antennas [check_antennas]
}

# check the whole routing again
drt::check_drc -output_file $build/eco_drc.rpt
set violations [count_violations $build/eco_drc.rpt]
puts "eco: $violations routing violations, $antennas nets break the antenna rules"

# Save before extraction, as finish does.
save_stage 11_eco

# timing on the new extraction
eco_slack after
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts "eco: [expr {[clock seconds] - $eco_start}] s"
