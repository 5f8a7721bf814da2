# Engine placement density at the SRAM corners

load_stage 4_taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the taps and end caps, which no blockage may cover
set fixed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend fixed [$inst getBBox]
    }
}

# Hold one box to the corner density, row by row, between the fixed cells in it. Each blockage
# belongs to its SRAM, so that the fill stage can find and remove it.
proc hold_density {inst x1 y1 x2 y2} {
    global block dbu fixed sram_corner_density
    set low [expr {round($x1 * $dbu)}]
    set high [expr {round($x2 * $dbu)}]
    set bottom [expr {round($y1 * $dbu)}]
    set top [expr {round($y2 * $dbu)}]
    # the fixed cells that reach into the box, in their first order
    set inside {}
    foreach cell $fixed {
        if {[$cell yMin] < $top && [$cell yMax] > $bottom && [$cell xMax] > $low && [$cell xMin] < $high} {
            lappend inside $cell
        }
    }
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        set start [expr {max($low, [$box xMin])}]
        set end [expr {min($high, [$box xMax])}]
        set cuts {}
        foreach cell $inside {
            if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMax] > $start && [$cell xMin] < $end} {
                lappend cuts [list [$cell xMin] [$cell xMax]]
            }
        }
        foreach cut [lsort -integer -index 0 $cuts] {
            if {[lindex $cut 0] > $start} {
                create_blockage -inst [$inst getName] -max_density [expr {round(100 * $sram_corner_density)}] -region [list \
                    [expr {$start / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[lindex $cut 0] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                incr count
            }
            set start [expr {max($start, [lindex $cut 1])}]
        }
        if {$end > $start} {
            create_blockage -inst [$inst getName] -max_density [expr {round(100 * $sram_corner_density)}] -region [list \
                [expr {$start / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {$end / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            incr count
        }
    }
    return $count
}

# Hold the rows within sram_corner_reach of each SRAM corner to sram_corner_density. Wires between
# the centre region and the logic bands turn at the corners, as do the SRAM pins' wires at the
# mouths of the pin channels, and the cells' own pins there left gcells short of tracks. The outer
# corners of the row's two end banks are left as they are, since they face the west-end fence and
# the east end, where no wire turns. The taps and end caps in a box stay outside its blockages.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
set row_west [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set row_east [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
set corners 0
set blockages 0
foreach inst $srams {
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        if {$x == $row_west || $x == $row_east} {
            continue
        }
        foreach y [list [$box yMin] [$box yMax]] {
            set east [expr {($x + $sram_corner_reach * $dbu) / double($dbu)}]
            set west [expr {($x - $sram_corner_reach * $dbu) / double($dbu)}]
            set north [expr {($y + $sram_corner_reach * $dbu) / double($dbu)}]
            set south [expr {($y - $sram_corner_reach * $dbu) / double($dbu)}]
            incr blockages [hold_density $inst $west $south $east $north]
            incr corners
        }
    }
}
puts "sram corners: $corners corners held to [expr {round(100 * $sram_corner_density)}]% within $sram_corner_reach um, $blockages row blockages"

save_stage 4_taps
