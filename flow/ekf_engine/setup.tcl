# Engine layout session setup

source flow/common.tcl

# technology, cells and blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_cell_lefs
read_lef $sram_lef
read_lef $tile_lef

# libraries
# The stages from the clock tree on name their corners in CORNERS (ss ff): setup is repaired at the
# first and hold at both. The SRAM has a typical view only, which serves every corner.
set corners {}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
}
if {[llength $corners]} {
    foreach corner $corners {
        read_cell_libraries [string toupper $corner] -corner $corner
        read_liberty -corner $corner $sram_lib
        read_liberty -corner $corner $build/ekf_tile_$corner.lib
    }
    puts "corners: $corners"
} else {
    read_cell_libraries SS
    read_liberty $sram_lib
    read_liberty $tile_lib
}

# Set the wire values. The platform leaves M8 and M9 without resistance, which stops the analysis
# of a grid that uses them. Clock wires take M5's values, since the platform's clock estimate
# (51 ohm/um against M5's 19) makes the tree deeper and later.
proc set_wire_values {} {
    global platform m8_resistance m9_resistance
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_wire_rc -clock -layer M5
}

# Load a stage's database with its constraints, unless the session already holds the design.
proc load_stage {stage} {
    global build sdc_file dont_use
    if {[ord::get_db_block] ne "NULL"} {
        return
    }
    puts "load: $build/$stage.odb"
    read_db $build/$stage.odb
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_wire_values
    set_dont_use $dont_use
}

# Save a stage's database, and its DEF where later tools read it. Cells added since the grid was
# built get their supplies first.
proc save_stage {stage {def 0}} {
    global build
    if {[llength [[ord::get_db_block] getGlobalConnects]]} {
        global_connect
    }
    write_db $build/$stage.odb
    if {$def} {
        write_def $build/$stage.def
    }
    puts "saved: $build/$stage.odb"
}

# Give the middle of the early and late arrival of the clock at a pin, at one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2}
}

# Give the tile's own insertion delay at a corner and clock slew, the middle of the early and late
# clock tree paths of its timing model.
proc tile_insertion {corner slew} {
    global build
    set file [open $build/ekf_tile_$corner.lib]
    set text [read $file]
    close $file
    set delays {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]*)"}]
        if {![regexp $pattern $text -> template values]} {
            error "no $kind clock tree path in $build/ekf_tile_$corner.lib"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\).*?index_1\("([^"]*)"}]
        regexp $pattern $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set low [lindex $index [expr {$i - 1}]]
                set share [expr {double($slew - $low) / ([lindex $index $i] - $low)}]
                set before [lindex $values [expr {$i - 1}]]
                set delay [expr {$before + $share * ([lindex $values $i] - $before)}]
                break
            }
        }
        lappend delays $delay
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# Give the clock's arrival at the top's registers at one corner, from the sinks that the port
# budgets count, which include the SRAMs.
proc register_arrivals {sinks corner} {
    set registers {}
    dict for {pin time} [dict get $sinks $corner] {
        if {![string match *.u_ram/clk [get_full_name $pin]]} {
            lappend registers $time
        }
    }
    return $registers
}

# Print the clock's arrival at the top's registers, the SRAMs and the tiles' registers (tile clock
# pin and the tile's own insertion delay) at each corner, and the spread across both levels.
proc report_clock_levels {label} {
    set sinks [::clock_arrival::sinks clk]
    set block [ord::get_db_block]
    foreach corner $::corners {
        set registers [register_arrivals $sinks $corner]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set srams {}
        set tiles {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {$master eq $::sram_master} {
                lappend srams [clock_arrival [get_pins [$inst getName]/clk] $corner]
            } elseif {$master eq "ekf_tile"} {
                set pin [get_pins [$inst getName]/clk]
                set at_pin [clock_arrival $pin $corner]
                set inside [tile_insertion $corner [get_property $pin slew_max]]
                lappend tiles [expr {$at_pin + $inside}]
                puts [format "%s: %s %s clock pin %.1f ps, registers %.1f ps (%+.1f from the mean)" $label $corner \
                    [$inst getName] $at_pin [expr {$at_pin + $inside}] [expr {$at_pin + $inside - $mean}]]
            }
        }
        set all [concat $registers $srams $tiles]
        foreach {name values} [list registers $registers SRAMs $srams "tile registers" $tiles] {
            puts [format "%s: %s %s from %.1f to %.1f ps" $label $corner $name \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        puts [format "%s: %s mean %.1f ps, spread across both levels %.1f ps" $label $corner $mean \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
}
