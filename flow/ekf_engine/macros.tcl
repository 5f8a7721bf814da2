# Engine macro placement

load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give a macro a keep-out of the same width on every side. A halo holds the four margins, not
# the corners of a box.
proc set_keep_out {inst margin} {
    global dbu
    set width [expr {round($margin * $dbu)}]
    odb::dbBox_create $inst $width $width $width $width
}

# Place a macro where it stays, with its keep-out.
proc place_block {inst x y orientation margin} {
    global dbu
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set_keep_out $inst $margin
    set box [$inst getBBox]
    puts [format "macros: %-16s %-3s at %8.3f %8.3f" [$inst getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Tiles: the north row upright and the south row mirrored about the x axis, so that both rows
# have their ports on the edge that faces the spine.
foreach name $north_tiles x $tile_x {
    place_block [$block findInst $name] $x $north_tile_y R0 $tile_halo
}
foreach name $south_tiles x $tile_x {
    place_block [$block findInst $name] $x $south_tile_y MX $tile_halo
}

# Find each bank's SRAM by its master, and the bank by the first part of the instance name.
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        regexp {^[^./]+} [$inst getName] bank
        dict set srams $bank $inst
    }
}
if {[dict size $srams] != 2 * [llength $sram_pairs]} {
    error "macros: [dict size $srams] SRAMs found, [expr {2 * [llength $sram_pairs]}] expected"
}

# SRAMs: in each facing pair the west one is mirrored, so that its pins face east across the pin
# channel to the pins of the upright east one. Three pairs stand on each side of the centre region.
foreach pair $sram_pairs index {0 1 2 3 4 5} {
    if {$index < 3} {
        set x [expr {$west_pair_x + $index * $pair_pitch}]
    } else {
        set x [expr {$east_pair_x + ($index - 3) * $pair_pitch}]
    }
    lassign $pair west east
    place_block [dict get $srams $west] $x $sram_y MY $sram_halo
    place_block [dict get $srams $east] [expr {$x + $sram_width + $pin_channel}] $sram_y R0 $sram_halo
}

# Hold the front end's port registers in a fence at the west end of the spine, beside the meas_
# pins. Their logic stands next to it.
set region [odb::dbRegion_create $block west_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_margin * $dbu)}] [expr {round($spine_bottom * $dbu)}] \
    [expr {round(($core_margin + $west_end_width) * $dbu)}] [expr {round($spine_top * $dbu)}]
set group [odb::dbGroup_create $region west_end]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set held 0
    foreach pattern $west_end_registers {
        if {[string match $pattern $name]} {
            set held 1
        }
    }
    foreach pattern $west_end_free {
        if {[string match $pattern $name]} {
            set held 0
        }
    }
    if {$held} {
        $group addInst $inst
    }
}
puts [format "macros: region west_end holds %d registers from x = %.3f to %.3f um" \
    [llength [$group getInsts]] $core_margin [expr {$core_margin + $west_end_width}]]

save_stage 2_macros
