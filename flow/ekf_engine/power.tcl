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
define_pdn_grid -macro -name sram_grid -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# Cut the M5 and M6 straps back to the spine, so that the channels carry only signal wires and M7
# and above. The grid can't keep them out itself: a keep-out on the tiles' grid that covers the
# channels breaks its channel repair. The M5 straps end a row past the spine to enclose the vias
# of its outer rails, and the vias from the tiles' M6 pins to M7 stay.
# Give the layers of a grid shape: its own, or a via's bottom and top.
proc shape_layers {box} {
    if {![$box isVia]} {
        return [list [[$box getTechLayer] getName]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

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
            set layers [shape_layers $box]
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

# Clear the layers that a release's settings name in clear_over_srams (M6, M7) over the SRAMs.
# Over a macro only M6 runs level and M5 and M7 upright, so every strap there takes tracks from the
# wires that cross the SRAM row; the SRAMs keep their supply through the M5 straps, which join M6
# in the logic bands, and M8 crosses the row above. The straps are cut at each SRAM's keep-out,
# and the vias to them inside the cut go with them.
if {[info exists clear_over_srams] && [llength $clear_over_srams]} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set box [$inst getBBox]
            set halo [expr {round($sram_halo * $dbu)}]
            lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set cut 0
    set vias 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                set cleared 0
                foreach layer [shape_layers $box] {
                    if {$layer in $clear_over_srams} {
                        set cleared 1
                    }
                }
                if {!$cleared} {
                    continue
                }

                # the keep-outs that the shape crosses, along its own direction
                set upright [expr {[$box getDY] > [$box getDX]}]
                set over {}
                foreach span $spans {
                    lassign $span x_min y_min x_max y_max
                    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
                        lappend over $span
                    }
                }
                if {![llength $over]} {
                    continue
                }
                if {[$box isVia]} {
                    odb::dbSBox_destroy $box
                    incr vias
                    continue
                }

                # Keep the pieces outside the keep-outs, and drop the slivers between neighbouring
                # keep-outs, which join nothing.
                set low [expr {$upright ? [$box yMin] : [$box xMin]}]
                set high [expr {$upright ? [$box yMax] : [$box xMax]}]
                set over [lsort -integer -index [expr {$upright ? 1 : 0}] $over]
                set pieces {}
                set start $low
                foreach span $over {
                    lassign $span x_min y_min x_max y_max
                    set span_low [expr {$upright ? $y_min : $x_min}]
                    set span_high [expr {$upright ? $y_max : $x_max}]
                    if {$span_low > $start} {
                        lappend pieces [list $start $span_low]
                    }
                    set start [expr {max($start, $span_high)}]
                }
                if {$start < $high} {
                    lappend pieces [list $start $high]
                }
                set layer [$box getTechLayer]
                set shape [$box getWireShapeType]
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
                foreach piece $pieces {
                    if {[lindex $piece 1] - [lindex $piece 0] < $dbu} {
                        continue
                    }
                    if {$upright} {
                        odb::dbSBox_create $swire $layer [lindex $corners 0] [lindex $piece 0] [lindex $corners 2] [lindex $piece 1] $shape
                    } else {
                        odb::dbSBox_create $swire $layer [lindex $piece 0] [lindex $corners 1] [lindex $piece 1] [lindex $corners 3] $shape
                    }
                }
                incr cut
            }
        }
    }
    puts "power: $cut straps on [join $clear_over_srams { and }] cut over the SRAMs, $vias vias to them removed"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_power
