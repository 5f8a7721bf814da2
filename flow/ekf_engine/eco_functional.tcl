# Engine functional ECO

set ::clock_tree_built 1
set eco_start [clock seconds]
load_stage 12_start
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the patch that scripts/eco_diff.py found, as a Tcl dict
source $::env(ECO_PATCH)

# the layout as it was signed off
set places [cell_places]
set pins [net_pins]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
    }
    return $inst
}

# Give a net by name, creating the patch's own nets as they are first met.
proc patch_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco* $name]} {
        error "eco: no net $name in the start database"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Centre of a cell, in database units.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stop if a start cell moved or changed its master.
proc check_unmoved {places} {
    lassign [changed_cells $places] added resized moved gone
    if {[llength $moved] || [llength $resized]} {
        error "eco: start cells changed: [lrange [concat $moved $resized] 0 9]"
    }
}

# Legalize the cells that are new or changed since the given record while the others are locked,
# and stop if a start cell moved or changed its master.
proc legalize_changes {places_now places} {
    set locked [lock_unchanged_cells $places_now]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    check_unmoved $places
}

# Route the nets without wires, with the route stage's options from the tool include, and repair
# antennas that the new wires break.
proc route_changes {} {
    global build min_routing_layer max_routing_layer
    set options {}
    if {[info exists ::env(ROUTE_OPTIONS)]} {
        set options $::env(ROUTE_OPTIONS)
    }
    detailed_route -output_drc $build/eco_route_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1 {*}$options
    if {[check_antennas] > 0} {
        repair_antennas
        detailed_route -output_drc $build/eco_route_drc.rpt \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1 {*}$options
    }
}

# Trace each chain back from its scan output to the tile chain that it leaves, and print it in the
# words of the placement log, which the scan shift check reads.
proc report_chains {} {
    set block [ord::get_db_block]
    for {set chain 0} {[set bterm [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
        set net [$bterm getNet]
        set flops 0
        set source ""
        while {$source eq ""} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                error "eco: chain $chain stops at net [$net getName], which no cell drives"
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK"} {
                if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
                    error "eco: chain $chain leaves [$inst getName] from [[$driver getMTerm] getName]"
                }
                set source "tile [$inst getName] chain $inner"
            } elseif {[string match SDFH* [$master getName]]} {
                incr flops
                set net [[$inst findITerm SI] getNet]
            } else {
                set inputs {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend inputs $iterm
                    }
                }
                if {[llength $inputs] != 1} {
                    error "eco: chain $chain passes [$inst getName], which is neither a flop nor a buffer"
                }
                set net [[lindex $inputs 0] getNet]
            }
        }
        puts "scan stitch: chain $chain enters $source, then holds $flops top flops"
    }
}

# Give a register's name as the database holds those that the netlist reader made, where the
# brackets of an escaped name are escaped again, so that the parasitics name it as the netlist does.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# Scan flops of the kit's own flavour replace the synthesised ones, as in the scan swap.
proc scan_master {cell} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_([LR])$} $cell -> size flavour]} {
        error "eco: no scan twin for $cell"
    }
    return SDFHx${size}_ASAP7_75t_$flavour
}

# Remove the gates that only fed the rewired data inputs, with their output nets.
set removed {}
foreach name [dict get $patch dead] {
    set inst [find_inst $name]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    lappend removed $name
}

# Create the new gates, then connect them, since a gate may read one made after it.
set created {}
dict for {name gate} [dict get $patch created] {
    set master [$db findMaster [dict get $gate cell]]
    if {$master eq "NULL"} {
        error "eco: no master [dict get $gate cell]"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict set created $name $inst
}

# Add the new registers beside a register of the same unit and clock, on its clock net and
# scan enable, and stitch each into that register's chain right after it.
set registers {}
foreach register [dict get $patch registers] {
    set name [escaped [dict get $register register]]
    set neighbour [find_inst [dict get $register neighbour]]
    set master [$db findMaster [scan_master [dict get $register cell]]]
    set inst [odb::dbInst_create $block $master $name]
    dict set created $name $inst
    set qn [patch_net [dict get $register qn]]
    connect_pin $inst QN $qn
    connect_pin $inst CLK [[$neighbour findITerm CLK] getNet]
    connect_pin $inst SE [[$neighbour findITerm SE] getNet]

    # the neighbour's scan successor now follows the new register
    set chain [[$neighbour findITerm QN] getNet]
    set successors {}
    foreach iterm [$chain getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend successors $iterm
        }
    }
    foreach bterm [$chain getBTerms] {
        error "eco: the chain after [dict get $register neighbour] ends on a port"
    }
    if {[llength $successors] != 1} {
        error "eco: [dict get $register neighbour] has [llength $successors] scan successors"
    }
    set successor [lindex $successors 0]
    $successor disconnect
    $successor connect $qn
    connect_pin $inst SI $chain
    dict set registers $name [dict get $register neighbour]
    puts "eco: register $name after [dict get $register neighbour], clock [[[$neighbour findITerm CLK] getNet] getName]"
}

# A start net that the new gates read gets a buffer of its own beside its driver, which drives the
# new gates alone. The start net then gains one short load, and a path that it carries to a port
# or a register keeps its timing.
set isolated {}
dict for {name gate} [dict get $patch created] {
    dict for {pin net} [dict get $gate inputs] {
        if {![string match eco* $net] && $net ni {1'b0 1'b1}} {
            dict set isolated $net 1
        }
    }
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set count 0
dict for {net_name unused} $isolated {
    set name eco1_isolate_$count
    set inst [odb::dbInst_create $block $buffer_master $name]
    dict set created $name $inst
    connect_pin $inst A [find_net $net_name]
    connect_pin $inst Y [patch_net ${name}_Y]
    dict set isolated $net_name ${name}_Y
    incr count
}
puts "eco: [dict size $isolated] start nets read through a buffer of their own"

dict for {name gate} [dict get $patch created] {
    set inst [dict get $created $name]
    dict for {pin net} [dict get $gate outputs] {
        connect_pin $inst $pin [patch_net $net]
    }
    dict for {pin net} [dict get $gate inputs] {
        if {[dict exists $isolated $net]} {
            set net [dict get $isolated $net]
        }
        connect_pin $inst $pin [patch_net $net]
    }
}
foreach register [dict get $patch registers] {
    connect_pin [dict get $created [escaped [dict get $register register]]] D [patch_net [dict get $register d]]
}

# rewire the changed data inputs
foreach connection [dict get $patch connections] {
    connect_pin [find_inst [dict get $connection register]] [dict get $connection pin] \
        [patch_net [dict get $connection net]]
}
puts "eco: [dict size $created] cells added, [llength $removed] removed, [llength [dict get $patch connections]] data inputs rewired"

# Start each new cell at the middle of the start cells it connects to, or at its neighbour.
proc start_place {inst places} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [dict exists $places [$cell getName]] && [$cell isPlaced]} {
                lassign [centre $cell] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# the driving cell of a start net, or none for a port
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set unplaced {}
dict for {name inst} $created {
    set driver ""
    if {[string match eco1_isolate_* $name]} {
        set driver [driver_of [[$inst findITerm A] getNet]]
    }
    if {[dict exists $registers $name]} {
        set place [centre [find_inst [dict get $registers $name]]]
    } elseif {$driver ne "" && [[$driver getMaster] getType] ne "BLOCK"} {
        set place [centre $driver]
    } else {
        set place [start_place $inst $places]
    }
    if {![llength $place]} {
        lappend unplaced $inst
        continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
# Then move every new cell to the weighted middle of all the cells it connects to, new ones
# included, a few times over, so that chains of new gates settle between their ends. A register
# whose data input a gate drives weighs eight, so that the last gate sits beside the register,
# whose output also drives a port and must not gain a long branch.
proc settle_place {inst} {
    set x_sum 0.0
    set y_sum 0.0
    set weights 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell isPlaced] && [[$cell getMaster] getType] ne "BLOCK"} {
                set weight [expr {[[$other getMTerm] getName] eq "D" ? 8 : 1}]
                lassign [centre $cell] x y
                set x_sum [expr {$x_sum + $weight * $x}]
                set y_sum [expr {$y_sum + $weight * $y}]
                incr weights $weight
            }
        }
    }
    if {!$weights} {
        error "eco: [$inst getName] meets no placed cell"
    }
    $inst setLocation [expr {round($x_sum / $weights)}] [expr {round($y_sum / $weights)}]
    $inst setPlacementStatus PLACED
}
foreach inst $unplaced {
    settle_place $inst
}
for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $created {
        if {![dict exists $registers $name] && ![string match eco1_isolate_* $name]} {
            settle_place $inst
        }
    }
}

# Size each new gate for its load, since synthesis sized it for wires of its own estimate: the
# strongest of its kind up to x4 for four loads or more, up to x6 for twelve or more.
set resized_new 0
dict for {name inst} $created {
    set master [[$inst getMaster] getName]
    if {[dict exists $registers $name] || ![regexp {^(.*)x(\d+)(f?)_(ASAP7_75t_[LR])$} $master -> kind size strong library]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    set limit [expr {$loads >= 12 ? 6 : ($loads >= 4 ? 4 : $size)}]
    set best $master
    for {set candidate $limit} {$candidate > $size} {incr candidate -1} {
        foreach name_tried [list ${kind}x${candidate}_$library ${kind}x${candidate}f_$library] {
            if {[$db findMaster $name_tried] ne "NULL"} {
                set best $name_tried
                break
            }
        }
        if {$best ne $master} {
            break
        }
    }
    if {$best ne $master} {
        replace_cell $name $best
        incr resized_new
    }
}
puts "eco: $resized_new new gates sized up for their loads"

# Legalize the new cells while every start cell is locked. The fillers go first, so that the new
# cells take the nearest free sites, and the gaps are filled again after routing.
remove_fillers
global_route -start_incremental -allow_congestion
legalize_changes $places $places
set rerouted [unroute_changed_nets $pins [dict keys $created]]
puts "eco: $rerouted nets to route"
global_route -end_incremental
global_connect
route_changes

# Repair the new logic on the extracted wires while a setup slack under the margin or a hold miss
# is left, at most three rounds. The start cells are held, so repair can resize only new cells
# and add buffers, and it neither moves cells nor touches the clock tree.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $created]]
set setup_margin 80
for {set round 1} {$round <= 3} {incr round} {
    lassign [eco_slack "round $round"] setup hold
    report_checks -path_delay max -fields {cap fanout} -digits 1
    if {$setup >= $setup_margin && $hold >= 0} {
        break
    }
    set places_now [cell_places]
    set pins_now [net_pins]
    global_route -start_incremental -allow_congestion
    set repairs {}
    if {$setup < $setup_margin} {
        lappend repairs -setup -setup_margin $setup_margin
    }
    if {$hold < 0} {
        lappend repairs -hold
    }
    repair_timing {*}$repairs -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_remap \
        -skip_buffer_removal -skip_last_gasp -skip_placing_again
    legalize_changes $places_now $places
    lassign [changed_cells $places_now] added_now resized_now moved_now
    set rerouted [unroute_changed_nets $pins_now [concat $added_now $resized_now $moved_now]]
    puts "eco: round $round, $rerouted nets to route"
    global_route -end_incremental
    global_connect
    route_changes
}
unset_dont_touch [get_cells *]

# the changes against the start, while every filler is out until the finish stage
lassign [changed_cells $places] new_cells resized moved gone
set gone_cells {}
foreach name $gone {
    if {![string match FILLER* [lindex [dict get $places $name] 0]]} {
        lappend gone_cells $name
    }
}
puts "eco: [llength $new_cells] cells added, [llength $gone_cells] removed, [llength $moved] moved, [llength $resized] resized, fillers aside"
foreach name $gone_cells {
    puts "eco: removed $name, which only fed a rewired data input"
}
check_unmoved $places

report_chains

# timing of the paths through the new cells on the final wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -through [get_pins -of_objects [get_cells $new_cells] -filter "direction == output"] -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells $new_cells] -filter "direction == output"] -digits 1
puts "eco: [expr {[clock seconds] - $eco_start}] s"

# The finish stage, which make runs next in this session, fills the gaps again, checks the whole
# routing with the fillers in place, saves the layout and reports its timing.
