# Engine port placement

load_stage 2_macros

proc ports_matching {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Round a position to the nearest track of a layer, whose grid starts at 0.012 um on M4 and M5.
proc on_track {position} {
    global track_pitch
    format %.3f [expr {0.012 + round(($position - 0.012) / $track_pitch) * $track_pitch}]
}

# Place a list of ports on the north or south edge, centred on x at the channel pin pitch.
proc place_across {ports centre y} {
    global vertical_pin_layer vertical_pin_size channel_pin_pitch
    set x [expr {$centre - ([llength $ports] - 1) * $channel_pin_pitch / 2.0}]
    foreach port $ports {
        place_pin -pin_name $port -layer $vertical_pin_layer -location [list [on_track $x] $y] \
            -pin_size $vertical_pin_size -force_to_die_boundary
        set x [expr {$x + $channel_pin_pitch}]
    }
}

# Place a list of ports on the west or east edge, spread evenly over the spine from south to north.
proc place_along {ports x} {
    global horizontal_pin_layer horizontal_pin_size spine_bottom spine_top tile_halo
    set bottom [expr {$spine_bottom + $tile_halo}]
    set step [expr {($spine_top - $tile_halo - $bottom) / [llength $ports]}]
    set y [expr {$bottom + $step / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer $horizontal_pin_layer -location [list $x [on_track $y]] \
            -pin_size $horizontal_pin_size -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

# channel centres, west to east
set channel_centres {}
foreach x [lrange $tile_x 0 2] {
    lappend channel_centres [expr {$x + $tile_width + $channel / 2.0}]
}
set north_y [expr {$die_height - [lindex $vertical_pin_size 1] / 2}]
set south_y [expr {[lindex $vertical_pin_size 1] / 2}]

# Scan chain k ends in its tile's chain, so its pins stand on the edge behind the tile's row, in the
# channel nearest the tile's scan pins (columns 0 to 3 to channels 0, 1, 2 and 2 in the north row,
# 0, 1, 1 and 2 in the south row). A north tile's scan output on the south edge crossed the whole
# spine and missed its budget by 183 ps (top-place-18). The reset and scan enable stand in the
# south centre channel.
set north_groups {{} {} {}}
set south_groups [list {} [list rst_n scan_en] {}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tile [expr {$chain / 2}]
    set pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$tile < 4} {
        set index [lindex {0 1 2 2} $tile]
        lset north_groups $index [concat [lindex $north_groups $index] $pins]
    } else {
        set index [lindex {0 1 1 2} [expr {$tile - 4}]]
        lset south_groups $index [concat [lindex $south_groups $index] $pins]
    }
}

# North edge: the covariance port dealt over the three channels in name order, 48 pins each, the
# clock in the middle of the centre channel, where its trunk runs down to the spine, and the north
# tiles' scan pins.
set covariance [ports_matching cov_*]
set share [expr {([llength $covariance] + 2) / 3}]
set groups [list [lrange $covariance 0 [expr {$share - 1}]] \
    [lrange $covariance $share [expr {2 * $share - 1}]] [lrange $covariance [expr {2 * $share}] end]]
set centre_group [lindex $groups 1]
set half [expr {[llength $centre_group] / 2}]
lset groups 1 [concat [lrange $centre_group 0 [expr {$half - 1}]] clk [lrange $centre_group $half end]]
foreach group $groups scan $north_groups centre $channel_centres {
    place_across [concat $group $scan] $centre $north_y
}

# South edge: the south tiles' scan pins, the reset and the scan enable.
foreach group $south_groups centre $channel_centres {
    place_across $group $centre $south_y
}

# West edge: the measurement stream beside the front end. East edge: the result stream.
place_along [ports_matching meas_*] 0
place_along [ports_matching res_*] $die_width

# Every port must have a place now.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports without a place: [lrange $unplaced 0 9]"
}
puts "pins: [llength [get_ports *]] ports placed, cov_, clk and the north tiles' scan north, meas_ west, res_ east, reset and the rest of scan south"

save_stage 3_pins
