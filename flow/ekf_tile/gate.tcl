# Tile gate after global placement

# Check the stitched global placement, or GATE_DB and GATE_SDC where they are set.
set gate_db $build/7_scan_stitch.odb
if {[info exists ::env(GATE_DB)]} {
    set gate_db $::env(GATE_DB)
}
set gate_sdc $sdc_file
if {[info exists ::env(GATE_SDC)]} {
    set gate_sdc $::env(GATE_SDC)
}
set faults 0

# Report one check, and count it when it fails.
proc gate_item {name passed text} {
    global faults
    if {$passed} {
        puts "gate: PASS $name: $text"
    } else {
        puts "gate: FAIL $name: $text"
        incr faults
    }
}

# Take the design in the session when the gate runs as a stage of the flow.
if {[ord::get_db_block] eq "NULL"} {
    read_db $gate_db
} else {
    set gate_db "the session"
}
set block [ord::get_db_block]
puts "gate: [$block getName] from $gate_db, constraints $gate_sdc"

# Read the constraints strictly. The timer only warns where a get_ command matches nothing, and the
# constraint then silently covers nothing, so every warning of the reading counts as a fault.
with_output_to_variable sdc_messages { read_sdc $gate_sdc }
puts -nonewline $sdc_messages
set sdc_warnings [regexp -all -line -inline {^\[WARNING [A-Z]+-[0-9]+\].*$} $sdc_messages]
gate_item constraints [expr {[llength $sdc_warnings] == 0}] \
    "[llength $sdc_warnings] warnings while reading [file tail $gate_sdc]"

# Bring the timer up to date first, so that what it says while timing the design for the first time
# stands apart from what check_setup finds. A top's update notes the tile inputs that it ties,
# whose constants a timing model cannot pass on; those lines are printed, and judged by the items
# below only through what check_setup then finds.
with_output_to_variable update_messages { report_worst_slack -max }
foreach line [regexp -all -line -inline {^\[WARNING [A-Z]+-[0-9]+\].*$} $update_messages] {
    puts "gate: note, timing update: $line"
}

# Find unconstrained endpoints, unclocked registers, loops and ports without a delay.
with_output_to_variable setup_messages { check_setup -verbose }
puts -nonewline $setup_messages
set open_ends 0
regexp {There are ([0-9]+) unconstrained endpoints} $setup_messages -> open_ends
gate_item endpoints [expr {$open_ends == 0}] "$open_ends unconstrained endpoints"
set setup_lines [llength [regexp -all -line -inline {\S.*$} $setup_messages]]
gate_item timing_setup [expr {$setup_lines == 0}] "check_setup reported $setup_lines lines"

# Hold every macro to the core, the manufacturing grid, a plain orientation and a fixed place, and
# keep macros apart. The standard cells are not legal yet, so check_placement waits for detailed placement.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend macro_faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend macro_faults "$name is turned to [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "$name overlaps [$other getName]"
        }
    }
}
foreach fault $macro_faults {
    puts "gate: macro: $fault"
}
gate_item macros [expr {[llength $macro_faults] == 0}] \
    "[llength $macros] macros, [llength $macro_faults] faults"

# Check that every supply pin of every instance sits on a supply net of its kind.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach pin [lrange $open_pins 0 9] {
    puts "gate: supply pin open: $pin"
}
gate_item supply_pins [expr {[llength $open_pins] == 0}] "[llength $open_pins] supply pins on no supply net"

# Check the grid as at the floorplan, since the cells are not on their rows yet.
foreach net {VDD VSS} {
    set passed [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    gate_item grid_$net $passed [expr {$passed ? "the grid of $net is in one piece" : $message}]
}

if {$faults} {
    error "gate: $faults checks failed"
}
puts "gate: all checks passed"
