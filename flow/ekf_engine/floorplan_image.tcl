# Engine floorplan picture

source flow/ekf_engine/settings.tcl

# the floorplan stage's DEF: blocks, ports, fence and rows, no placed logic
read_lef $platform/lef/asap7_tech_1x_201209.lef
# SLVT too, which only the 1.0 GHz grade uses
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $sram_lef
read_lef $tile_lef
# A grade with spare cells draws its placed DEF instead, with only the spare groups of the cells.
if {[info exists ::env(SPARES_DEF)]} {
    read_def $::env(SPARES_DEF)
} else {
    read_def $build/6_scan_swap.def
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]


# Hide the supply grid, the taps and the blocks' pins. Signal nets stay visible, because the GUI
# draws a port's marker only while its net is shown. The DEF holds no signal wires.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
if {[info exists ::env(SPARES_DEF)]} {
    source flow/spares_image.tcl
    highlight_spares 0
}

# Fill the fence in orange and name it.
gui::set_display_controls "Misc/Regions" color "#ff8c00"
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set x [expr {[$box xMax] / double($dbu) + 1.5}]
    set y [expr {[$box yMin] / double($dbu) + 4}]
    add_label -position [list $x $y] -anchor "bottom left" -color "#ff8c00" -size 9 "[$region getName] fence"
}

# Highlight the SRAMs and label each with its bank (H, P or D and the number).
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    gui::highlight_inst [$inst getName] 3
    regexp {^u_([a-z])bank([0-9]+)} [$inst getName] -> kind number
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color white -size 9 [string toupper $kind]$number
    incr srams
}
puts "image: $srams SRAMs highlighted"

# Sort the signal ports by the die edge they stand on.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set ports [dict create north {} south {} west {} east {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    dict lappend ports [lindex [lsort -real -stride 2 -index 1 $distances] 0] [$bterm getName]
}

# Name the ports of each edge beyond their markers, a bus by the first part of its name and a
# single port in full. The GUI draws the markers outside the die, 2% of its longer side (7.2 um)
# long. North and south names stand over the second tile column, clear of the channels' markers.
set offset 8.5
set positions [list \
    north [list [expr {$width * 3 / 8}] [expr {$height + $offset}] "bottom center"] \
    south [list [expr {$width * 3 / 8}] [expr {-$offset}] "top center"] \
    west [list [expr {-$offset}] [expr {$height / 2}] "right center"] \
    east [list [expr {$width + $offset}] [expr {$height / 2}] "left center"]]
foreach {edge position} $positions {
    set buses [dict create]
    foreach name [dict get $ports $edge] {
        regexp {^[a-z]+_?} $name prefix
        dict lappend buses $prefix $name
    }
    set text [lmap prefix [lsort [dict keys $buses]] {
        expr {[llength [dict get $buses $prefix]] > 1 ? $prefix : [dict get $buses $prefix]}
    }]
    lassign $position x y anchor
    add_label -position [list $x $y] -anchor $anchor -color white -size 8 [join $text ", "]
    puts "image: [llength [dict get $ports $edge]] ports on the $edge edge, [join $text { }]"
}

# Save the die with margins for the port markers and names, 760 pixels wide.
set side_margin 30.0
set margin 18.0
set area [list -$side_margin -$margin [expr {$width + $side_margin}] [expr {$height + $margin}]]
save_image -area $area -width 760 $::env(FLOORPLAN_IMAGE)
puts "image: $::env(FLOORPLAN_IMAGE)"
