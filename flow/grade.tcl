# Layout procedures of the 1.0 GHz grade (release 2.0), at both levels

# SLVT cells are read with the other flavours, but no step may use them except swap_slvt, which
# puts them only on the cones that miss setup at the slow corner.
set slvt_cells {*_ASAP7_75t_SL}

# Give the share of SLVT cells among the placed cells, taps, fillers and blocks aside, in percent.
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match FILLER* $name] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    expr {100.0 * $slvt / $cells}
}

# Swap cells on the paths that miss setup at the slow corner to SLVT, and to no other cell: repair
# may change only the threshold voltage here. Setup is aimed at margin (ps) past zero, and the
# share of SLVT cells is printed before and after. scan_en is held at 0 meanwhile, as sign-off
# holds it in func, so that no cell is swapped for the scan enables' paths, which the flow times
# only for hold repair.
proc swap_slvt {label margin} {
    global slvt_cells dont_use
    set before [slvt_share]
    unset_dont_use $slvt_cells
    set_dont_use [lsearch -all -inline -not -exact $dont_use $slvt_cells]
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -sequence vt_swap -setup_margin $margin
    unset_case_analysis [get_ports scan_en]
    set_dont_use $slvt_cells
    puts [format "slvt swap: %s, SLVT share %.1f%% before and %.1f%% after" $label $before [slvt_share]]
    report_worst_slack -max -digits 1
}

# Spare cells for metal-only ECOs (review finding R-08). A group holds two each of NAND2, NOR2,
# inverter and buffer, an AO22 and two scan flops; the kit has no multiplexer cell, and the AO22
# with one of the group's inverters on its select makes the 2:1 multiplexer. Every input is tied
# low through the group's tie cell, every output is left open, and the flops' clock pins join the
# clock net so that the tree reaches them. Names: spare_<group>_<cell>.
set spare_group_cells {
    nand2_0 NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0 NOR2x1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R
    inv_0 INVx1_ASAP7_75t_R inv_1 INVx1_ASAP7_75t_R
    buf_0 BUFx2_ASAP7_75t_R buf_1 BUFx2_ASAP7_75t_R
    mux_0 AO22x1_ASAP7_75t_R
    flop_0 SDFHx1_ASAP7_75t_R flop_1 SDFHx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Add one group with its cells around (x, y) in um, within a few sites of each other; detailed
# placement then legalizes them. The combinational cells and the tie cell are kept from repair,
# which would remove cells without a load; the flops stay free, since the tree builder stops at a
# flop that is kept.
proc add_spare_group {index x y clock_net} {
    global spare_group_cells spare_tie_cell
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set prefix [format spare_%02d $index]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set place_x [expr {round($x * $dbu)}]
    set place_y [expr {round($y * $dbu)}]
    $tie setLocation $place_x $place_y
    $tie setPlacementStatus PLACED
    set kept [list [$tie getName]]
    set offset 0
    foreach {name cell} $spare_group_cells {
        set master [$db findMaster $cell]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        foreach mterm [$master getMTerms] {
            set pin [$mterm getName]
            set type [$mterm getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                continue
            }
            if {[$master isSequential] && $pin eq "CLK"} {
                [$inst findITerm $pin] connect $clock_net
            } else {
                [$inst findITerm $pin] connect $tie_net
            }
        }
        incr offset [$master getWidth]
        $inst setLocation [expr {$place_x + $offset}] $place_y
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
            lappend kept [$inst getName]
        }
    }
    set_dont_touch [get_cells $kept]
    set_dont_touch [get_nets [$tie_net getName]]
    return $prefix
}

# Add a group at each place of a list {x y} in um, and print each group's place.
proc add_spare_groups {places} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    set index 0
    foreach place $places {
        lassign $place x y
        set prefix [add_spare_group $index $x $y $clock_net]
        puts [format "spares: %s at %.2f %.2f um" $prefix $x $y]
        incr index
    }
    puts "spares: $index groups"
}
