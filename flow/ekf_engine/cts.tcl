# Engine clock tree

load_stage 9_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAMs' clock pins off the clock before the tree is built. The tree builder would put them
# on one macro tree with the tiles, clocked well before the registers that they talk to, so they
# are hung on the register tree's leaves afterwards.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
        lappend sram_clocks $iterm
    }
}
foreach iterm $sram_clocks {
    $iterm disconnect
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins held apart"

# Build the tree from LVT BUFx12 on M5's wire values. The tiles stay sinks of the tree, which
# counts their own insertion delay from their timing models and so drives their clock pins
# earlier than the top's registers. The tool include adds the router's own options in
# TREE_OPTIONS. The tree's nets get no wider spacing: with it, the gated branches of the factor's
# register file detoured through the crowded centre of the spine (one net of 132 um routed in
# 600 um), and the spread of the clock at global route rose from 118 to 203 ps.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Hold the tree's slew at the registers to 70 ps at the slow corner. Sign-off limits clock pins to
# 60 ps at the typical corner, and 217 pins of the leaves in the spine's centre reached 86 ps there
# with the libraries' own limit (signoff-top-02).
set_max_transition 70 -clock_path [all_clocks]
set tree_options {}
if {[info exists ::env(TREE_OPTIONS)]} {
    set tree_options $::env(TREE_OPTIONS)
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -apply_ndr none {*}$tree_options
report_cts

# Give each SRAM a buffer of its own beside its clock pin, driven from the net one level above the
# leaf of the register tree that stands nearest. A leaf is a net that drives flip-flops and reaches
# the clock port through buffers alone: the SRAMs are clocked on every cycle, so a leaf behind a
# clock gate will not do. Hung on the leaf itself, with up to 34 um of wire, the SRAMs came 20 to
# 40 ps after the registers at the slow corner and set the spread across both levels (signoff-top-02).
proc ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return 0
        }
    }
}
proc leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0 && [ungated $net]} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}
set leaves [leaf_nets]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent ""
    foreach driver_pin [$best getITerms] {
        if {[$driver_pin isInputSignal]} {
            set parent [$driver_pin getNet]
        }
    }
    set name [lindex [split [[$iterm getInst] getName] .] 0]
    set buffer [odb::dbInst_create $block $sram_buffer ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on %s through %s, its leaf's driver %.1f um away" [[$iterm getInst] getName] \
        [$parent getName] [$buffer getName] [expr {$best_distance / double($dbu)}]]
}

# Count the port budgets from the tree's mean arrival from now on.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_levels "tree"
report_corners "tree"

# The tree builder reaches the tiles through the spine's trunk and leaves the south tiles' registers
# up to 80 ps ahead of the top's. Delay the clock pin of each tile that runs ahead of the mean, one
# buffer at a time, while each buffer brings its registers nearer to the mean. A buffer's step is
# 30 to 45 ps, and adding one to every tile more than 12 ps ahead left five tiles 17 to 33 ps
# behind and the spread over both levels at 124 ps in flat timing (signoff-top-03), so a buffer
# that overshoots further than the tile stood ahead is taken out again.
# A faster grade brings the tile clock pins to one arrival instead (flow/grade.tcl).
if {[llength [info procs balance_tile_clocks]]} {
    balance_tile_clocks [concat $north_tiles $south_tiles] $tile_clock_tolerance
} else {
    set first_corner [lindex $corners 0]
    set registers [register_arrivals [::clock_arrival::sinks clk] $first_corner]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set delay_cell BUFx2_ASAP7_75t_R
    proc tile_ahead {tile} {
        global first_corner mean
        set pin [get_pins $tile/clk]
        set inside [tile_insertion $first_corner [get_property $pin slew_max]]
        expr {$mean - [clock_arrival $pin $first_corner] - $inside}
    }
    foreach tile [concat $north_tiles $south_tiles] {
        set clock_pin [[$block findInst $tile] findITerm clk]
        lassign [$clock_pin getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set ahead [tile_ahead $tile]
        set count 0
        while {$ahead > 0 && $count < 8} {
            set before [$clock_pin getNet]
            insert_buffer -buffer_cell $delay_cell -load_pins $tile/clk -location $location \
                -buffer_name ${tile}_clock_delay -net_name ${tile}_clock_delayed
            set after [$clock_pin getNet]
            foreach iterm [$after getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            estimate_parasitics -placement
            set delayed [tile_ahead $tile]
            if {abs($delayed) >= abs($ahead)} {
                $clock_pin disconnect
                $clock_pin connect $before
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $after
                estimate_parasitics -placement
                break
            }
            set_dont_touch [get_cells [$buffer getName]]
            set ahead $delayed
            incr count
        }
        puts [format "clock tree: %s %d delay buffers, registers %.1f ps ahead of the mean at %s" \
            $tile $count $ahead $first_corner]
    }
}
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner and hold at both. The hold margin covers the few ps that the
# tiles lose when the design is timed flat.
set hold_margin 10
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# the repaired tree
estimate_parasitics -placement
report_corners "clock tree"
report_clock_levels "clock tree"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

save_stage 10_cts
