# Engine well taps

load_stage 3_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the rows beside the tiles, so that the channels and margins carry only wires and every
# cell stands in the spine.
set bottom [expr {round($spine_bottom * $dbu)}]
set top [expr {round($spine_top * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "taps: $removed rows beside the tiles removed, [llength [$block getRows]] left in the spine"

# Cut the rows around the macros by their keep-outs, and place taps at both row ends and every
# tap_distance along the rows, so that every cell lies within the kit's 30 um of a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $tile_halo

# Fill each pin channel at most to pin_channel_density, so that the SRAM pins can get out and the
# channel's short rails carry no more current than the straps there can bring. The limit stops
# short of the end caps, which a blockage must not cover, by two sites for the rows' rounding.
set cap [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / double($dbu) + 2 * $site_width}]
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        regexp {^[^./]+} [$inst getName] bank
        dict set srams $bank [$inst getBBox]
    }
}
foreach pair $sram_pairs {
    set west [dict get $srams [lindex $pair 0]]
    set east [dict get $srams [lindex $pair 1]]
    create_blockage -max_density [expr {round(100 * $pin_channel_density)}] -region [list \
        [expr {[$west xMax] / double($dbu) + $sram_halo + $cap}] [expr {[$west yMin] / double($dbu)}] \
        [expr {[$east xMin] / double($dbu) - $sram_halo - $cap}] [expr {[$west yMax] / double($dbu)}]]
}
puts "taps: [llength $sram_pairs] pin channels held to [expr {round(100 * $pin_channel_density)}]% of their rows"

save_stage 4_taps
