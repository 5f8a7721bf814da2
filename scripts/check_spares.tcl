# Spare cell check

# SPARES_LEVEL names the level (ekf_tile or ekf_engine), whose settings give the groups' places and,
# at the top, the spine. SPARES_DEF names the DEF to check; by default it is the level's final DEF.
# SPARES_TILE_LEF names another tile abstract for the top.
set failures 0
set group_share_limits {0.7 1.5}
set band_gap_limit 40.0
set port_distance_limit 25.0
set port_groups {meas_ res_ cov_ scan_}

proc item {passed name text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    if {!$passed} {
        incr failures
    }
}

proc finish {} {
    global failures level
    if {$failures} {
        puts "SPARES FAIL: $level, $failures items"
        exit 1
    }
    puts "SPARES PASS: $level"
    exit 0
}

# level and settings
set level ""
if {[info exists ::env(SPARES_LEVEL)]} {
    set level $::env(SPARES_LEVEL)
}
if {$level ni {ekf_tile ekf_engine}} {
    item 0 level "set SPARES_LEVEL to ekf_tile or ekf_engine, not '$level'"
    finish
}
source flow/$level/settings.tcl
foreach name {spare_places spare_group_cells spare_tie_cell} {
    if {![info exists $name]} {
        item 0 settings "the settings of $level give no $name"
        finish
    }
}
set def $build/final.def
if {[info exists ::env(SPARES_DEF)]} {
    set def $::env(SPARES_DEF)
}

# SPARES_IN_USE names the spare cells that an ECO took into use. They are listed with their nets,
# must have left the tie net on every input, and the rest of their group is checked as before.
set in_use {}
if {[info exists ::env(SPARES_IN_USE)]} {
    set in_use $::env(SPARES_IN_USE)
}

# Read the technology, the cells of all three flavours and, at the top, the blocks.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "ekf_engine"} {
    if {[info exists ::env(SPARES_TILE_LEF)]} {
        set tile_lef $::env(SPARES_TILE_LEF)
    }
    lappend lefs $sram_lef $tile_lef
}
foreach file [concat $lefs [list $def]] {
    if {![file readable $file]} {
        item 0 inputs "missing $file"
    }
}
if {$failures} {
    finish
}
foreach file $lefs {
    read_lef $file
}
puts "spares: reading $def"
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Name a cell by its function, without the flavour.
proc function_of {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
    return $name
}

# Follow a clock pin's net up through buffers, inverters and clock gates, and give the port that it
# starts from, or nothing.
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Count the placed standard cells, blocks, taps and fill aside.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" \
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] in {PLACED FIXED LOCKED FIRM COVER}} {
        incr cells
    }
}

# groups: every cell there with its master and placed, every input on the group's tie net, which its
# tie cell alone drives, every output open, and the flops' clock pins on the clock
set expected {}
foreach place $spare_places {
    lappend expected [format spare_%02d [llength $expected]]
}
set groups [dict create]
set spare_cells 0
set found_in_use {}
foreach prefix $expected place $spare_places {
    set problems {}
    set insts {}
    foreach {name cell} [concat [list tie $spare_tie_cell] $spare_group_cells] {
        set inst [$block findInst ${prefix}_$name]
        if {$inst eq "NULL"} {
            lappend problems "no ${prefix}_$name"
            continue
        }
        set master [[$inst getMaster] getName]
        if {[function_of $master] ne [function_of $cell]} {
            lappend problems "${prefix}_$name is $master, not $cell"
        }
        if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
            lappend problems "${prefix}_$name is not placed"
        }
        lappend insts $inst
    }
    set tie [$block findInst ${prefix}_tie]
    set tie_net NULL
    if {$tie ne "NULL"} {
        set tie_net [[$tie findITerm L] getNet]
    }
    if {$tie_net eq "NULL"} {
        lappend problems "no net on ${prefix}_tie/L"
    } else {
        set drivers [llength [$tie_net getBTerms]]
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            }
        }
        if {$drivers != 1} {
            lappend problems "[$tie_net getName] has $drivers drivers"
        }
    }

    set tied 0
    set open 0
    set clocks {}
    set used {}
    foreach inst $insts {
        if {$inst eq $tie} {
            continue
        }
        if {[$inst getName] in $in_use} {
            set nets {}
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                set pin [$inst getName]/[$mterm getName]
                if {$net eq "NULL"} {
                    lappend problems "$pin of a spare in use is on no net"
                } elseif {$net eq $tie_net} {
                    lappend problems "$pin of a spare in use is still on the tie net"
                } else {
                    lappend nets "[$mterm getName] [$net getName]"
                }
            }
            if {[[$inst getMaster] isSequential]} {
                set clock_net [[$inst findITerm CLK] getNet]
                if {$clock_net eq "NULL" || [clock_source $clock_net] ne "clk"} {
                    lappend problems "[$inst getName]/CLK of a spare in use is not on the clock"
                }
            }
            puts "in use: [$inst getName] [[$inst getMaster] getName]: [join $nets {, }]"
            lappend used [$inst getName]
            lappend found_in_use [$inst getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$inst getName]/[$mterm getName]
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                    incr open
                } else {
                    lappend problems "$pin drives [$net getName]"
                }
            } elseif {[[$inst getMaster] isSequential] && [$mterm getName] eq "CLK"} {
                set source [expr {$net eq "NULL" ? "" : [clock_source $net]}]
                if {$source eq "clk"} {
                    dict set clocks [$net getName] 1
                } else {
                    lappend problems "$pin is not on the clock"
                }
            } elseif {$net ne "NULL" && $net eq $tie_net} {
                incr tied
            } else {
                lappend problems "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not the tie net"
            }
        }
    }
    incr spare_cells [llength $insts]
    if {![llength $insts]} {
        item 0 $prefix [format "no cell of the group (settings place %.2f %.2f um)" {*}$place]
        continue
    }

    # the group's extent
    set boxes [lmap inst $insts { $inst getBBox }]
    set box [list [um [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]]] \
        [um [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]]] \
        [um [tcl::mathfunc::max {*}[lmap b $boxes { $b xMax }]]] \
        [um [tcl::mathfunc::max {*}[lmap b $boxes { $b yMax }]]]]
    lassign $box x_min y_min x_max y_max
    set complete [expr {![llength $problems]}]
    if {$complete} {
        dict set groups $prefix $box
    }
    item $complete $prefix [format "%d cells at %.2f to %.2f, %.2f to %.2f um (settings place %.2f %.2f um), %s%d inputs on %s, %d outputs open, clock pins on %s%s" \
        [llength $insts] $x_min $x_max $y_min $y_max {*}$place \
        [expr {[llength $used] ? "[llength $used] in use, " : ""}] $tied [expr {$tie_net eq "NULL" ? "no net" : [$tie_net getName]}] $open \
        [expr {[dict size $clocks] ? [join [dict keys $clocks] {, }] : "no net"}] \
        [expr {$complete ? "" : "; [join [lrange $problems 0 3] {; }]"}]]
}

if {[llength $in_use]} {
    set missing [lmap name $in_use { expr {$name in $found_in_use ? [continue] : $name} }]
    item [expr {![llength $missing]}] in_use [string trim "[llength $found_in_use] of [llength $in_use] spare cells listed as in use found in their groups [lrange $missing 0 4]"]
}

# No spare cells beyond the settings' groups
set strays {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> prefix] && $prefix ni $expected} {
        lappend strays [$inst getName]
    }
}
item [expr {[dict size $groups] == [llength $expected] && ![llength $strays]}] groups [string trim \
    "[dict size $groups] of [llength $expected] groups of the settings complete, [llength $strays] spare cells of no group [lrange $strays 0 4]"]

# share of the level's placed cells, about 1%
set share [expr {$cells ? 100.0 * $spare_cells / $cells : 0}]
lassign $group_share_limits low high
item [expr {$share >= $low && $share <= $high}] share [format \
    "%d spare cells of %d placed cells (taps and fill aside), %.2f%%, %.1f%% to %.1f%%" \
    $spare_cells $cells $share $low $high]

# Give the distance from a point to a group's box, in um.
proc distance_to {x y box} {
    lassign $box x_min y_min x_max y_max
    set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
    set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
    expr {hypot($dx, $dy)}
}

if {$level eq "ekf_tile"} {
    # tile: a whole group in each quadrant of the core
    set core [$block getCoreArea]
    set middle_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
    set middle_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
    foreach quadrant {south-west south-east north-west north-east} {
        set inside {}
        dict for {prefix box} $groups {
            lassign $box x_min y_min x_max y_max
            set west [expr {$x_max <= $middle_x}]
            set east [expr {$x_min >= $middle_x}]
            set south [expr {$y_max <= $middle_y}]
            set north [expr {$y_min >= $middle_y}]
            lassign [split $quadrant -] row column
            if {[set $row] && [set $column]} {
                lappend inside $prefix
            }
        }
        item [expr {[llength $inside] > 0}] quadrant/$quadrant [format "%d whole groups%s, about the core's middle at %.2f %.2f um" \
            [llength $inside] [expr {[llength $inside] ? " ([join $inside {, }])" : ""}] $middle_x $middle_y]
    }
    finish
}

# top: along each logic band of the spine from the west-end fence to the core's east edge, no gap
# between groups, nor at either end, wider than the limit
set west_end [expr {$core_margin + $west_end_width}]
set east_end [expr {$die_width - $core_margin}]
set bands [list \
    south [expr {$spine_bottom + $tile_halo}] [expr {$sram_y - $sram_halo}] \
    north [expr {$sram_y + $sram_height + $sram_halo}] [expr {$spine_top - $tile_halo}]]
foreach {band low high} $bands {
    set members {}
    dict for {prefix box} $groups {
        lassign $box x_min y_min x_max y_max
        if {$y_min >= $low - 0.001 && $y_max <= $high + 0.001} {
            lappend members [list $x_min $x_max $prefix]
        }
    }
    set members [lsort -real -index 0 $members]
    set reach $west_end
    set last "the west end"
    set widest 0.0
    set widest_at "no group"
    foreach member [concat $members [list [list $east_end $east_end "the east end"]]] {
        lassign $member x_min x_max prefix
        set gap [expr {$x_min - $reach}]
        if {$gap > $widest} {
            set widest $gap
            set widest_at "$last and $prefix"
        }
        if {$x_max > $reach} {
            set reach $x_max
            set last $prefix
        }
    }
    item [expr {[llength $members] > 0 && $widest <= $band_gap_limit}] band/$band [format \
        "%d groups within y %.2f to %.2f um, from the west end at %.2f um to the east end at %.2f um, widest gap %.2f um between %s, at most %.0f um" \
        [llength $members] $low $high $west_end $east_end $widest $widest_at $band_gap_limit]
}

# Within reach of every unit's logic, a group, where the settings ask for it: each register of
# each unit (the engine's units by their instance names, the tiles aside) must have a complete group
# within spare_unit_distance, so that an ECO on any unit's latest paths has spares nearby.
if {[info exists spare_unit_distance]} {
    set units [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [$inst isBlock]} {
            continue
        }
        if {![regexp {^(u_[a-z_]+[0-9]*)\.} [$inst getName] -> unit] || [string match u_tile* $unit]} {
            continue
        }
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest ""
        dict for {prefix group_box} $groups {
            set distance [distance_to $x $y $group_box]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $prefix]
            }
        }
        if {$nearest ne ""} {
            dict lappend units $unit [list {*}$nearest [$inst getName]]
        }
    }
    if {![dict size $units]} {
        item 0 units "no register of a unit found, or no complete group"
    }
    foreach unit [lsort [dict keys $units]] {
        set registers [lsort -real -index 0 [dict get $units $unit]]
        set within 0
        foreach register $registers {
            if {[lindex $register 0] <= $spare_unit_distance} {
                incr within
            }
        }
        lassign [lindex $registers end] farthest prefix name
        item [expr {$within == [llength $registers]}] units/$unit [format \
            "%d of %d registers within %.0f um of a group, the farthest %s at %.2f um from %s" \
            $within [llength $registers] $spare_unit_distance $name $farthest $prefix]
    }
}

# Find the edge on which a port's pin lies.
set die [$block getDieArea]
proc edge_of {box} {
    global die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

# Beside each port group, a group near its nearest pin. A pin on the north or south edge counts from
# the foot of its channel on the spine's edge, where its wire enters the spine.
foreach port_group $port_groups {
    set nearest ""
    set pins 0
    foreach bterm [$block getBTerms] {
        if {![string match ${port_group}* [$bterm getName]] || ![llength [$bterm getBPins]]} {
            continue
        }
        incr pins
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set edge [edge_of $box]
        if {$edge eq "north"} {
            set y $spine_top
        } elseif {$edge eq "south"} {
            set y $spine_bottom
        }
        dict for {prefix group_box} $groups {
            set distance [distance_to $x $y $group_box]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $prefix [$bterm getName] $edge $x $y]
            }
        }
    }
    if {$nearest eq ""} {
        item 0 ports/$port_group "$pins ports, no group to measure from"
        continue
    }
    lassign $nearest distance prefix port edge x y
    item [expr {$distance <= $port_distance_limit}] ports/$port_group [format \
        "%d ports, nearest group %s at %.2f um from %s (%s edge, measured from %.2f %.2f um), at most %.0f um" \
        $pins $prefix $distance $port $edge $x $y $port_distance_limit]
}

finish
