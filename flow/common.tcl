# Layout procedures of both levels

# Read the kit's cells at one process corner (SS, TT or FF) in each Vt flavour. Further arguments
# go to read_liberty, such as -corner ss.
proc read_cell_libraries {process args} {
    global platform vt_flavours
    set lib_dir $platform/lib/NLDM
    foreach vt $vt_flavours {
        read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
}

# Read the kit's cell LEFs of each Vt flavour in vt_flavours.
proc read_cell_lefs {} {
    global platform vt_flavours
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
    }
}

# Print the worst setup and hold slack, and the total negative slack, at each corner.
proc report_corners {label} {
    foreach corner $::corners {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        set tns [sta::total_negative_slack -max -corner $corner]
        puts [format "%s: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $corner $setup $tns $hold]
    }
}

# Count the violations in a report of the detailed router.
proc count_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# Stop at a cell or block without a supply.
proc check_supplies {label} {
    set unpowered {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unpowered [$inst getName]
                break
            }
        }
    }
    if {[llength $unpowered]} {
        error "$label: [llength $unpowered] cells lack a supply, such as [lindex $unpowered 0]"
    }
}

# Give the number of cells and their area, and the taps' area, in um2. Blocks and fillers are
# left out.
proc count_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} {
            continue
        }
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $size}]
            continue
        }
        incr cells
        set area [expr {$area + $size}]
    }
    list $cells $area $tap_area
}

# Give the core's area in um2.
proc core_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    expr {[$core dx] * [$core dy] / double($dbu * $dbu)}
}

# Give each cell's master, place and orientation, by name, to compare after a repair.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Give the pins of each signal and clock net, by name.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Lock the placed cells that kept their master and place since the record was taken, so that
# legalizing moves only the others, and give the locked cells.
proc lock_unchanged_cells {places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} {
            continue
        }
        if {[dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Give the names of the cells added, resized, moved and removed since the record was taken.
proc changed_cells {places} {
    set added {}
    set resized {}
    set moved {}
    set present {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $places $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $places $name] master location orient
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    set removed {}
    foreach name [dict keys $places] {
        if {![dict exists $present $name]} {
            lappend removed $name
        }
    }
    list $added $resized $moved $removed
}

# Destroy the wires of each net whose pins changed since the record was taken or that meets one
# of the given cells, and give the number of nets that the router must route anew, new nets
# included.
proc unroute_changed_nets {pins cells} {
    set touched {}
    foreach name $cells {
        dict set touched $name 1
    }
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins $name]} {
            incr count
            continue
        }
        set names {}
        set changed 0
        foreach iterm [$net getITerms] {
            set inst [[$iterm getInst] getName]
            lappend names $inst/[[$iterm getMTerm] getName]
            if {[dict exists $touched $inst]} {
                set changed 1
            }
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        if {!$changed && [lsort $names] eq [dict get $pins $name]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

# Extract the routed wires, print the worst setup slack at SS and hold slack at FF, and give both.
proc eco_slack {when} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    report_corners "eco $when"
    set setup [sta::worst_slack -max -corner ss]
    set hold [sta::worst_slack -min -corner ff]
    puts [format "eco: setup %+.1f ps SS, hold %+.1f ps FF %s" $setup $hold $when]
    list $setup $hold
}

# Repair setup or hold where the last eco_slack found a miss, legalize the new and resized cells
# while the others are locked, and unroute every net whose pins changed or moved. Call it within
# an incremental global route.
proc eco_repair {setup hold hold_margin} {
    set repairs {}
    if {$setup < 0} {
        lappend repairs -setup
    }
    if {$hold < 0} {
        lappend repairs -hold
    }
    set places [cell_places]
    set pins [net_pins]
    repair_timing {*}$repairs -hold_margin $hold_margin

    set locked [lock_unchanged_cells $places]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    lassign [changed_cells $places] added resized moved removed
    set rerouted [unroute_changed_nets $pins [concat $added $resized $moved]]
    puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted" \
        [llength $added] [llength $resized] [llength $moved] [llength $removed] $rerouted]
}
