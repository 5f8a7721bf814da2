# Scan flop swap

load_stage 4_power

# The router has no scan commands, and OpenROAD's scan_replace crashes on this kit, so each flop is
# swapped by hand. DFFHQNxN gives way to its scan twin SDFHxN under the same name, on the same D, CLK
# and QN nets. SE goes on scan_en now; SI stays open until the chains are stitched after global
# placement. A plain master swap is refused, since the twin has two more pins.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([LR])$} $master -> size flavour]} {
        if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped flops swapped"

# Report the utilization that the outline was sized for: cells and taps over the core.
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "scan swap: cells and taps %.1f um2, %.1f%% of the core (outline sized for %.0f%%)" \
    $area [expr {100.0 * $area / $core_area}] [expr {100.0 * $target_utilization}]]

# Every flop of the tile must be on a chain, so stop at one that has no scan twin.
if {[llength $kept]} {
    error "scan swap: [llength $kept] flops without a scan twin, such as [lindex $kept 0]"
}

save_stage 5_scan_swap 1
