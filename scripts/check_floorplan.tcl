# Floorplan and scan check

# Name the level in FLOORPLAN_LEVEL (ekf_tile or ekf_engine). FLOORPLAN_DB names the database to
# check; by default it is the level's placed database in the folder of its settings.
set failures 0
set level ""
if {[info exists ::env(FLOORPLAN_LEVEL)]} {
    set level $::env(FLOORPLAN_LEVEL)
}
if {$level ni {ekf_tile ekf_engine}} {
    puts "FAIL level: set FLOORPLAN_LEVEL to ekf_tile or ekf_engine, not '$level'"
    exit 1
}

# Report one item, and count it when it fails.
proc item {name passed text} {
    global failures
    set text [string trimright [regsub {(;|,)? *(wrong|broken|misplaced|off the top's tracks|outside their channel|without a keep-out): *$} [string trimright $text] ""]]
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check_floorplan: $failures items failed"
        exit 1
    }
    puts "check_floorplan: all items passed"
    exit 0
}

# the level's settings and database
source flow/$level/settings.tcl
if {$level eq "ekf_tile"} {
    set database $build/8_detail_place.odb
} else {
    set database $build/9_detail_place.odb
}
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
}
if {![file readable $database]} {
    item database 0 "$database is missing"
    finish
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    item database 0 "$database holds no design"
    finish
}
set dbu [$block getDbUnitsPerMicron]
item database 1 "$database, design [$block getName]"

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Sort the instances into standard cells, macros and scan flops.
set cell_area 0.0
set unplaced 0
set macros {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    # Spare flops (spare_*) stay off the chains until an ECO uses them.
    if {[string match SDFH* [$master getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            lappend scan_flops $inst
        }
    }
}
item placement [expr {$unplaced == 0}] "$unplaced unplaced cells"

# utilization: cells and taps over the tile's core, or over the top's rows, which the macros'
# keep-outs have already cut
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$row_area == 0} {
    item utilization 0 "no rows"
} elseif {$level eq "ekf_tile"} {
    # The tile was sized for 62% at the floorplan. Placement adds buffers and sizes cells up, so
    # up to 4 points more pass.
    set utilization [expr {$cell_area / $core_area}]
    item utilization [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $target_utilization + 0.04}] \
        [format "%.1f%% of the core (%.1f of %.1f um2), target %.0f%%, -1 to +4 points" \
        [expr {100 * $utilization}] $cell_area $core_area [expr {100 * $target_utilization}]]
} else {
    # The top's outline is set by its tiles, so its spine has room to spare: hold it under the
    # placement density.
    set utilization [expr {$cell_area / $row_area}]
    item utilization [expr {$utilization <= $place_density}] \
        [format "%.1f%% of the spine's rows (%.1f of %.1f um2), at most %.0f%%" \
        [expr {100 * $utilization}] $cell_area $row_area [expr {100 * $place_density}]]
}

# outline against the settings
set die [$block getDieArea]
if {$level eq "ekf_tile"} {
    set width [expr {$core_side + 2 * $core_margin}]
    set height $width
} else {
    set width $die_width
    set height $die_height
}
item outline [expr {abs([um [$die dx]] - $width) < 0.001 && abs([um [$die dy]] - $height) < 0.001}] \
    [format "die %.3f x %.3f um, settings %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $width $height]
if {$level eq "ekf_engine"} {
    set ratio [expr {[um [$die dx]] / [um [$die dy]]}]
    item aspect [expr {abs($ratio / (4.0 / 3.0) - 1) <= 0.05}] [format "%.3f to 1, 4:3 within 5%%" $ratio]
}

# FLOORPLAN_LEF names an earlier release's abstract of the level, whose outline the level must keep,
# and at the top its pins too: each port's direction, layer and box. The tile's pins may move along
# its spine edge.
if {[info exists ::env(FLOORPLAN_LEF)]} {
    set reference $::env(FLOORPLAN_LEF)
    set lef_uses [dict create]
    set lef_directions [dict create]
    set lef_boxes [dict create]
    if {[catch {open $reference} lef_file]} {
        item reference_outline 0 "can't read $reference"
    } else {
        set pin ""
        foreach line [split [read $lef_file] \n] {
            set line [string trim $line]
            regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> lef_width lef_height
            if {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
                dict set lef_boxes $pin {}
            }
            if {$pin eq ""} {
                continue
            }
            if {[regexp {^USE\s+(\S+)\s*;} $line -> use]} {
                dict set lef_uses $pin $use
            }
            if {[regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
                dict set lef_directions $pin $direction
            }
            regexp {^LAYER\s+(\S+)\s*;} $line -> layer
            if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
                dict lappend lef_boxes $pin [format "%s %.3f %.3f %.3f %.3f" $layer $x1 $y1 $x2 $y2]
            }
            if {$line eq "END $pin"} {
                set pin ""
            }
        }
        close $lef_file
        if {![info exists lef_width]} {
            item reference_outline 0 "no SIZE in $reference"
        } else {
            item reference_outline [expr {abs([um [$die dx]] - $lef_width) < 0.001 && abs([um [$die dy]] - $lef_height) < 0.001}] \
                [format "die %.3f x %.3f um, %s %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $reference $lef_width $lef_height]
        }
    }

    if {$level eq "ekf_engine"} {
        set ports 0
        set differ {}
        set seen [dict create]
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            dict set seen $name 1
            incr ports
            if {![dict exists $lef_boxes $name]} {
                lappend differ "$name not in the abstract"
                continue
            }
            set boxes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
                        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                }
            }
            if {[lsort $boxes] ne [lsort [dict get $lef_boxes $name]]} {
                lappend differ "$name at [lsort $boxes]"
            } elseif {![dict exists $lef_directions $name] || [$bterm getIoType] ne [dict get $lef_directions $name]} {
                lappend differ "$name [$bterm getIoType]"
            }
        }
        dict for {name use} $lef_uses {
            if {$use ni {POWER GROUND} && ![dict exists $seen $name]} {
                lappend differ "$name missing"
            }
        }
        item reference_pins [expr {$ports > 0 && ![llength $differ]}] \
            "$ports ports against $reference, [llength $differ] differ [lrange $differ 0 4]"
    }
}

# Find where a shape lies: on the die edge that it touches, or inside.
proc edge_of {box} {
    global die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

# pin sides: each port on its edge and layer
if {$level eq "ekf_tile"} {
    set sides [list "*" south $pin_layer]
} else {
    set sides [list \
        {cov_*} north $vertical_pin_layer  clk north $vertical_pin_layer \
        {meas_*} west $horizontal_pin_layer  {res_*} east $horizontal_pin_layer \
        rst_n south $vertical_pin_layer  scan_en south $vertical_pin_layer]
    # chains 0 to 7 end in the north tiles, 8 to 15 in the south ones
    for {set chain 0} {$chain < 16} {incr chain} {
        set edge [expr {$chain < 8 ? "north" : "south"}]
        lappend sides "scan_in\\\[$chain\\\]" $edge $vertical_pin_layer "scan_out\\\[$chain\\\]" $edge $vertical_pin_layer
    }
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern edge layer} $sides {
        if {[string match $pattern $name]} {
            set want [list $edge $layer]
            break
        }
    }
    set pins [$bterm getBPins]
    if {$want eq "" || ![llength $pins]} {
        lappend misplaced "$name (no side or no pin)"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set got [list [edge_of $box] [[$box getTechLayer] getName]]
        if {$got ne $want} {
            lappend misplaced "$name on [join $got { }], wants [join $want { }]"
        }
    }
    incr checked
}
item pin_sides [expr {$checked > 0 && ![llength $misplaced]}] \
    "$checked ports checked, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# The top's north and south pins must stand in the channels, and the clock in the centre one.
if {$level eq "ekf_engine"} {
    set channels {}
    foreach x [lrange $tile_x 0 2] {
        lappend channels [list [expr {$x + $tile_width}] [expr {$x + $tile_width + $channel}]]
    }
    set outside {}
    foreach bterm [$block getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[edge_of $box] ni {north south}} {
            continue
        }
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set in {}
        foreach span $channels index {0 1 2} {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                set in $index
            }
        }
        if {$in eq "" || ([$bterm getName] eq "clk" && $in != 1)} {
            lappend outside [$bterm getName]
        }
    }
    item pin_channels [expr {![llength $outside]}] "[llength $outside] north or south pins outside their channel [lrange $outside 0 4]"
}

# macros: orientation, facing pins, keep-outs and channels
if {$level eq "ekf_tile"} {
    item macros [expr {![llength $macros]}] "[llength $macros] macros, the tile holds none"
} else {
    # Find the side of an instance on which its signal pins lie.
    proc pin_side {inst} {
        set box [$inst getBBox]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        set x [expr {$sum_x / $count / [$box dx]}]
        set y [expr {$sum_y / $count / [$box dy]}]
        if {abs($x) > abs($y)} {
            return [expr {$x > 0 ? "east" : "west"}]
        }
        return [expr {$y > 0 ? "north" : "south"}]
    }

    # tiles: north row R0 with pins south, south row MX with pins north
    set wrong {}
    set found 0
    foreach names [list $north_tiles $south_tiles] orientation {R0 MX} side {south north} row {north south} {
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend wrong "$name missing"
                continue
            }
            incr found
            set box [$inst getBBox]
            set above [expr {[um [$box yMin]] >= $spine_top - 0.001}]
            set at_row [expr {$row eq "north" ? $above : [um [$box yMax]] <= $spine_bottom + 0.001}]
            if {[$inst getOrient] ne $orientation || [pin_side $inst] ne $side || !$at_row} {
                lappend wrong "$name [$inst getOrient] pins [pin_side $inst]"
            }
        }
    }
    item tile_orientation [expr {$found == 8 && ![llength $wrong]}] \
        "$found tiles, north row R0 and south row MX with pins towards the spine; wrong: [join $wrong {, }]"

    # channels between tile columns, at most 10 um
    set widths {}
    foreach names [list $north_tiles $south_tiles] {
        set boxes [lmap name $names { [$block findInst $name] getBBox }]
        foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
            lappend widths [format %.3f [um [expr {[$right xMin] - [$left xMax]}]]]
        }
    }
    set wide {}
    foreach width $widths {
        if {$width > 10.0 || $width < 0} {
            lappend wide $width
        }
    }
    item channels [expr {[llength $widths] == 6 && ![llength $wide]}] "widths [lsort -unique $widths] um, at most 10 um"

    # SRAMs upright, in facing pairs with the pin edges one pin channel apart, west to east
    set wrong {}
    set previous_x -1
    set pairs 0
    foreach pair $sram_pairs {
        set insts [lmap bank $pair {
            set match NULL
            foreach inst $macros {
                if {[string match "$bank.*" [$inst getName]] || [string match "$bank/*" [$inst getName]]} {
                    set match $inst
                }
            }
            set match
        }]
        lassign $insts west east
        if {$west eq "NULL" || $east eq "NULL"} {
            lappend wrong "$pair missing"
            continue
        }
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        foreach inst $insts {
            if {[$inst getOrient] ni {R0 MY MX R180}} {
                lappend wrong "[$inst getName] not upright ([$inst getOrient])"
            }
        }
        if {[pin_side $west] ne "east" || [pin_side $east] ne "west" || abs($gap - $pin_channel) > 0.1 \
            || [$west_box yMin] != [$east_box yMin] || [$west_box xMin] <= $previous_x} {
            lappend wrong [format "%s pins %s, %s pins %s, %.3f um apart" [lindex $pair 0] [pin_side $west] \
                [lindex $pair 1] [pin_side $east] $gap]
        }
        set previous_x [$east_box xMin]
        incr pairs
    }
    item sram_pairs [expr {$pairs == [llength $sram_pairs] && ![llength $wrong]}] \
        "$pairs facing pairs, upright, pin edges $pin_channel um apart, west to east; wrong: [join $wrong {, }]"

    # macros on track: the tiles' M5 pins on the top's M5 tracks, the SRAMs' M4 pins on M4 tracks
    set grid_x [dict create]
    foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
        dict set grid_x $x 1
    }
    set grid_y [dict create]
    foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
        dict set grid_y $y 1
    }
    set off_track {}
    set pins 0
    foreach inst $macros {
        set is_tile [expr {[[$inst getMaster] getName] eq "ekf_tile"}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            incr pins
            if {$is_tile} {
                set on [dict exists $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
            } else {
                set on [dict exists $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {!$on} {
                lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    item macro_tracks [expr {$pins > 0 && ![llength $off_track]}] \
        "$pins macro pins, [llength $off_track] off the top's tracks [lrange $off_track 0 4]"

    # every macro keeps a keep-out, and no rows remain beside the tiles
    set bare {}
    foreach inst $macros {
        set halo [$inst getHalo]
        if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
            lappend bare [$inst getName]
        }
    }
    item keep_outs [expr {[llength $macros] == 20 && ![llength $bare]}] \
        "[llength $macros] macros, [llength $bare] without a keep-out [lrange $bare 0 4]"
    set stray 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box yMin]] < $spine_bottom - 0.001 || [um [$box yMax]] > $spine_top + 0.001} {
            incr stray
        }
    }
    set straps 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M6}} {
                    continue
                }
                set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {$centre < $spine_bottom || $centre > $spine_top} {
                    incr straps
                }
            }
        }
    }
    item plain_channels [expr {$stray == 0 && $straps == 0}] \
        "$stray rows and $straps M5 or M6 supply straps outside the spine"
}

# scan chains: follow each scan_in port through buffers, scan flops and tiles to a scan_out port
proc successors {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
            lappend found [list tile $inst $bit]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[successors [$output getNet]]
                }
            }
        }
    }
    return $found
}
set chained [dict create]
set chains 0
set broken {}
set lengths {}
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach name $scan_ins {
    set net [[$block findBTerm $name] getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [successors $net]
        if {[llength $next] != 1} {
            set end "[llength $next] successors after $length flops: [lmap entry $next { lindex $entry 0 }] [lmap entry $next { expr {[lindex $entry 0] eq "port" ? [lindex $entry 1] : [[lindex $entry 1] getName]} }]"
            break
        }
        lassign [lindex $next 0] kind object bit
        if {$kind eq "port"} {
            set end $object
            break
        } elseif {$kind eq "flop"} {
            if {[dict exists $chained [$object getName]]} {
                set end "[$object getName] twice"
                break
            }
            dict set chained [$object getName] $name
            incr length
            set net [[$object findITerm QN] getNet]
        } else {
            set net [[$object findITerm "scan_out\[$bit\]"] getNet]
            append end "[$object getName]:$bit "
        }
    }
    if {[string match scan_out* $end]} {
        incr chains
        lappend lengths $length
    } else {
        lappend broken "$name ($end)"
    }
}
set expected [llength $scan_ins]
if {[info exists scan_chains]} {
    set expected $scan_chains
}
item scan_chains [expr {$chains == $expected && $chains == [llength $scan_ins] && ![llength $broken]}] \
    "$chains of $expected chains reach a scan_out, [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}] to [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}] flops of this level each; broken: [lrange $broken 0 3]"
# A spare flop that an ECO took into use is on a chain and counts as a scan flop.
set spares_in_use [llength [lsearch -all -glob [dict keys $chained] spare_*]]
set flop_count [expr {[llength $scan_flops] + $spares_in_use}]
set loose [expr {$flop_count - [dict size $chained]}]
item scan_flops [expr {[llength $scan_flops] > 0 && $loose == 0}] \
    "[dict size $chained] of $flop_count scan flops on a chain[expr {$spare_flops ? ", [expr {$spare_flops - $spares_in_use}] spare flops aside" : ""}][expr {$spares_in_use ? " and $spares_in_use in use on a chain" : ""}]"

# routing layers: the settings, the database and any wires against the level's top signal layer
set top_layer [expr {$level eq "ekf_tile" ? "M6" : "M7"}]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set database_level [$block getMaxRoutingLayer]
set high {}
# Walk each routed wire's path with the decoder, since a wire keeps its layers encoded. A placed
# database has no wires.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            lappend high [$bterm getName]
        }
    }
}
item routing_layers [expr {$max_routing_layer eq $top_layer && $database_level == $top_level && ![llength $high]}] \
    "settings up to $max_routing_layer, database up to level $database_level, [llength $high] signals above $top_layer [lrange $high 0 4]"

finish
