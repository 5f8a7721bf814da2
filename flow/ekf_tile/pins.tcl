# Tile port placement

load_stage 1_floorplan

# Order the ports from west to east: write-back, crossbar, broadcast with the clock at its centre,
# then command, reset and scan. All sit on the south edge, which faces the spine.
proc ports_matching {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}
set broadcast [concat [ports_matching bcast_valid] [ports_matching bcast_data*]]
set half [expr {[llength $broadcast] / 2}]
set west_groups [list [ports_matching wb_*] [ports_matching xbar_*] [lrange $broadcast 0 [expr {$half - 1}]]]
set east_groups [list [lrange $broadcast $half end] [ports_matching cmd_*] \
    [concat [ports_matching rst_n] [ports_matching scan_*]]]

# Put the clock on the M5 track nearest the centre of the edge.
set track_offset 0.012
set track_pitch 0.048
set die_side [expr {$core_side + 2 * $core_margin}]
set pin_y [expr {[lindex $pin_size 1] / 2}]
set centre [expr {$track_offset + round(($die_side / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer $pin_layer -location [list $centre $pin_y] -pin_size $pin_size -force_to_die_boundary

# Place the groups outward from the clock, a pin every two tracks and a gap between groups.
set placed 1
foreach {side groups} [list -1 [lreverse $west_groups] 1 $east_groups] {
    set x $centre
    set first 1
    foreach group $groups {
        if {!$first} {
            set x [expr {$x + $side * $pin_group_gap}]
        }
        set first 0
        # West of the clock the pins are placed from east to west, so reverse each group to keep its
        # bits in order from west to east.
        if {$side < 0} {
            set group [lreverse $group]
        }
        foreach port $group {
            set x [expr {$x + $side * $pin_pitch}]
            set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
            place_pin -pin_name $port -layer $pin_layer -location [list $x $pin_y] -pin_size $pin_size -force_to_die_boundary
            incr placed
        }
    }
    puts [format "pins: side %+d ends at x = %.3f um" $side $x]
    if {$x < $core_margin || $x > $die_side - $core_margin} {
        error "pins: the ports run past the core's edge (x = $x um); narrow the pitch or the gaps"
    }
}
set ports [llength [get_ports *]]
puts "pins: $placed of $ports ports placed on $pin_layer along the south edge"
if {$placed != $ports} {
    error "pins: [expr {$ports - $placed}] ports have no place in the groups"
}

save_stage 2_pins
