# Engine floorplan

# netlist and constraints
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use

# Stop if a block's outline is not the one that the settings are derived from.
foreach {master_name width height} [list ekf_tile $tile_width $tile_height $sram_master $sram_width $sram_height] {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lef_size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    if {abs([lindex $lef_size 0] - $width) > 1e-3 || abs([lindex $lef_size 1] - $height) > 1e-3} {
        error "floorplan: $master_name is [join $lef_size { x }] um in its LEF, the settings assume $width x $height um"
    }
}

# Make the die and a core of whole rows and sites inside it.
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

puts [format "floorplan: die %.3f x %.3f um (%.4f to 1), spine %.3f to %.3f um, channels %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $spine_bottom $spine_top $channel]

save_stage 1_floorplan
