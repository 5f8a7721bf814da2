# Engine post-route ECO

set ::clock_tree_built 1
set eco_start [clock seconds]
load_stage 12_detail_route

# time the routed wires at both corners
lassign [eco_slack before] setup hold

# Pass a layout that meets both on as it was read, byte for byte. The copy keeps the routed
# database's time, so it is given the present time, or make would take it as out of date. A stage
# before this one in the session may have changed the layout, which is then saved as it stands.
if {$setup >= 0 && $hold >= 0} {
    puts "eco: no violation found, nothing changed"
    if {[info exists ::layout_changed]} {
        save_stage 12_eco
        return
    }
    file copy -force $build/12_detail_route.odb $build/12_eco.odb
    file mtime $build/12_eco.odb [clock seconds]
    puts "saved: $build/12_eco.odb"
    return
}

# Repair on the extracted wires with the route stages' hold margin. The changed nets keep the
# global route's layers and the share of each layer held back.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $upright_adjustment
dict for {layer adjustment} $level_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
set hold_margin 10
eco_repair $setup $hold $hold_margin
global_route -end_incremental
global_connect

# Route the changed nets, with the route stage's options from the tool include.
set route_options {}
if {[info exists ::env(ROUTE_OPTIONS)]} {
    set route_options $::env(ROUTE_OPTIONS)
}
detailed_route -output_drc $build/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1 {*}$route_options
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $build/eco_route_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1 {*}$route_options
    set antennas [check_antennas]
}

# check the whole routing again
drt::check_drc -output_file $build/eco_drc.rpt
set violations [count_violations $build/eco_drc.rpt]
puts "eco: $violations routing violations, $antennas nets break the antenna rules"

# Save before extraction, as finish does.
save_stage 12_eco

# timing on the new extraction
eco_slack after
report_clock_levels "eco clock"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts "eco: [expr {[clock seconds] - $eco_start}] s"
