# Horizontal tracks and crossing nets across the spine
#
# Run in a layout session of the engine (flow/ekf_engine/settings.tcl and setup.tcl read) with
# SPINE_DB naming the database: a cut at each SRAM's centre and at the centre of each pin channel
# counts the free tracks of the horizontal layers between the tile rows, and the signal nets whose
# pins lie on both sides of it within the spine.

source flow/ekf_engine/settings.tcl
source flow/ekf_engine/setup.tcl
read_db $::env(SPINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottom [expr {round($spine_bottom * $dbu)}]
set top [expr {round($spine_top * $dbu)}]

# the cuts: both SRAMs of each pair and its pin channel
set cuts {}
foreach index {0 1 2 3 4 5} {
    if {$index < 3} {
        set x [expr {$west_pair_x + $index * $pair_pitch}]
    } else {
        set x [expr {$east_pair_x + ($index - 3) * $pair_pitch}]
    }
    lappend cuts [expr {$x + $sram_width / 2}] [expr {$x + $sram_width + $pin_channel / 2}] \
        [expr {$x + 1.5 * $sram_width + $pin_channel}]
}

# Collect the shapes that block each layer at a cut: block obstructions and supply wires.
proc blocked_spans {layer_name x} {
    global block
    set spans {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        foreach obstruction [$master getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq $layer_name} {
                lappend spans [list [$box yMin] [$box yMax]]
                break
            }
        }
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {$x >= [$box xMin] && $x <= [$box xMax]} {
                    lappend spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    return $spans
}

# Count a layer's tracks inside the spine that no span covers within a spacing of the wire.
proc free_tracks {layer_name x} {
    global block bottom top
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set spans [blocked_spans $layer_name $x]
    set free 0
    foreach y [$grid getGridY] {
        if {$y < $bottom || $y > $top} {
            continue
        }
        set open 1
        foreach span $spans {
            if {$y + $clearance > [lindex $span 0] && $y - $clearance < [lindex $span 1]} {
                set open 0
                break
            }
        }
        incr free $open
    }
    return $free
}

# Give each signal net's pin span in x, for the nets with a pin inside the spine.
set net_spans {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set xs {}
    set inside 0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$y >= $bottom && $y <= $top} {
            set inside 1
        }
    }
    if {$inside && [llength $xs] > 1} {
        lappend net_spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
}

puts [format "spine tracks: spine %.3f to %.3f um, %d signal nets with pins in it" $spine_bottom $spine_top \
    [llength $net_spans]]
foreach x $cuts {
    set position [expr {round($x * $dbu)}]
    set counts {}
    set total 0
    foreach layer {M2 M4 M6} {
        set free [free_tracks $layer $position]
        lappend counts $layer $free
        incr total $free
    }
    set crossing 0
    foreach span $net_spans {
        if {[lindex $span 0] < $position && [lindex $span 1] > $position} {
            incr crossing
        }
    }
    puts [format "spine tracks: x = %7.3f um, %s, %d in all, %d nets across" $x $counts $total $crossing]
}
