# SLVT share of a netlist

if {$argc != 2} {
    puts "FAIL usage: tclsh scripts/slvt_share.tcl LEVEL NETLIST"
    puts "SLVT_SHARE FAIL"
    exit 1
}
lassign $argv level netlist
set limit 28.0
set macros [list ekf_tile [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]]

proc finish {passed text} {
    global level
    puts "[expr {$passed ? "PASS" : "FAIL"}] $level: $text"
    puts "SLVT_SHARE [expr {$passed ? "PASS" : "FAIL"}]"
    exit [expr {!$passed}]
}

if {![file readable $netlist]} {
    finish 0 "missing netlist $netlist"
}
puts "slvt share: reading $netlist"
set channel [open $netlist]
set text [read $channel]
close $channel

# modules that the file defines itself are hierarchy, not cells
set defined [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;#]} $text]
set modules {}
foreach {match name} $defined {
    lappend modules $name
}

# Count every instance by its master. Fill, decap and tap cells hold no logic and are left out.
set cells 0
set slvt 0
set physical 0
set unknown {}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $text] {
    if {$master in {module input output inout wire reg assign} || $master in $modules || $master in $macros} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavour]} {
        lappend unknown $master
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
        continue
    }
    incr cells
    if {$flavour eq "SL"} {
        incr slvt
    }
}
set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
    finish 0 "masters of no known kind: [lrange $unknown 0 9]"
}
if {$cells == 0} {
    finish 0 "no standard cells in $netlist"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt share: %d of %d standard cells are SLVT (%d fill, decap and tap cells left out)" $slvt $cells $physical]
finish [expr {$share <= $limit}] [format "SLVT %.1f%% of cells, at most %.0f%%" $share $limit]
