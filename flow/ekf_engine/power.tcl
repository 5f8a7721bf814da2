# Engine power grid

load_stage 4_taps

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the spine's rows with straps on M5 and M6 over them, M7 straps over the
# whole die that cross the tiles' M6 supply pins, and M8 and M9 straps that carry the supply from
# the pins on M9.
define_pdn_grid -name engine_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid engine_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid engine_grid -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 1.2
add_pdn_stripe -grid engine_grid -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset 1.2
add_pdn_stripe -grid engine_grid -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset 2.4
add_pdn_stripe -grid engine_grid -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset 5.4
add_pdn_stripe -grid engine_grid -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset 5.4

# vias between the layers of the grid
add_pdn_connect -grid engine_grid -layers {M1 M2}
add_pdn_connect -grid engine_grid -layers {M2 M5}
add_pdn_connect -grid engine_grid -layers {M5 M6}
add_pdn_connect -grid engine_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid engine_grid -layers {M7 M8}
add_pdn_connect -grid engine_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Drop the tiles' M6 supply pins onto the M7 straps that cross them.
define_pdn_grid -macro -name tile_grid -cells ekf_tile -grid_over_boundary
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# Join the SRAMs' M4 supply pins to the M5 straps that cross them.
define_pdn_grid -macro -name sram_grid -cells fakeram_256x64 -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# Cut the M5 and M6 straps back to the spine, so that the channels carry only signal wires and M7
# and above. The grid can't keep them out itself: a keep-out on the tiles' grid that covers the
# channels breaks its channel repair. The M5 straps end a row past the spine to enclose the vias
# of its outer rails, and the vias from the tiles' M6 pins to M7 stay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottom [expr {round($spine_bottom * $dbu)}]
set top [expr {round($spine_top * $dbu)}]
set reach [expr {round($row_height * $dbu)}]
set tiles [lmap name [concat $north_tiles $south_tiles] { [$block findInst $name] getBBox }]
set removed 0
set shortened 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"M5" ni $layers && "M6" ni $layers} {
                continue
            }

            # keep what stays within reach of the spine
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside [expr {$centre >= $bottom && $centre <= $top}]
            if {$inside && ([$box isVia] || ([$box yMin] >= $bottom - $reach && [$box yMax] <= $top + $reach))} {
                continue
            }

            # keep the tiles' pin vias
            if {$layers eq {M6 M7}} {
                set over_tile 0
                foreach tile $tiles {
                    if {[$box xMin] >= [$tile xMin] && [$box xMax] <= [$tile xMax] \
                        && [$box yMin] >= [$tile yMin] && [$box yMax] <= [$tile yMax]} {
                        set over_tile 1
                    }
                }
                if {$over_tile} {
                    continue
                }
            }

            # shorten an M5 strap that runs out of the spine, remove the rest
            if {$layers eq "M5" && ![$box isVia] && [$box yMin] < $top && [$box yMax] > $bottom} {
                set corners [list [$box xMin] [expr {max([$box yMin], $bottom - $reach)}] \
                    [$box xMax] [expr {min([$box yMax], $top + $reach)}]]
                set layer [$box getTechLayer]
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer {*}$corners $shape
                incr shortened
                continue
            }
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "power: $shortened M5 straps shortened and $removed shapes removed outside the spine"
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_power
