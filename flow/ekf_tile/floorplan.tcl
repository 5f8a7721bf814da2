# Tile floorplan

# netlist and constraints
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

# Make a square core of core_side on the row grid, with a margin to the die for the port wires.
set die_side [expr {$core_side + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $platform/openRoad/make_tracks.tcl

# routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# report the cell area against the core
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: die %.2f um square, core %.2f um square, cells %.1f um2, %.1f%% of the core" \
    $die_side $core_side $cell_area [expr {100.0 * $cell_area / $core_area}]]

save_stage 1_floorplan
