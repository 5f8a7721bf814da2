# Engine layout pictures of a metal-only ECO

package require json
source flow/ekf_engine/settings.tcl

# the routed engine, with the tiles and SRAMs as blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $sram_lef
read_lef $tile_lef
read_def $build/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the plan's spares in use and changed nets
set channel [open $build/plan.json]
set plan [json::json2dict [read $channel]]
close $channel
set spares [lmap item [dict get $plan spares] { dict get $item spare }]
set nets [concat [dict get $plan nets new] [dict get $plan nets read] [dict get $plan nets cut]]

# Draw the blocks alone, and mark the spares in use in one colour and the changed nets in another.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach name $spares {
    gui::highlight_inst $name 0
}
foreach name $nets {
    gui::highlight_net $name 1
}
puts "image: [llength $spares] spares in use and [llength $nets] changed nets marked"

# Save the whole die, 600 pixels wide.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width 600 $::env(ENGINE_IMAGE)
puts "image: $::env(ENGINE_IMAGE)"

# Save the change alone: the box around its spares and the pins of its new nets, with 5 um around.
set xs {}
set ys {}
foreach name [dict get $plan nets new] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {5 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]

# Select the spares in use, which draws their outlines though the cells stay hidden, name each
# group's spares above it, and put a 5 um scale along the lower edge.
set groups [dict create]
foreach name $spares {
    set box [[$block findInst $name] getBBox]
    gui::selection_add_inst $name
    regexp {^spare_([0-9]+)_(.*)$} $name -> group cell
    dict lappend groups $group [list $cell [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
lassign $area x_low y_low x_high y_high
dict for {group cells} $groups {
    set top [tcl::mathfunc::max {*}[lmap cell $cells { lindex $cell 2 }]]
    set left [tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 1 }]]
    # the west group's names above it, the east group's below, so that they don't run together
    if {$left < ($x_low + $x_high) / 2} {
        set position [list $left [expr {$top + 0.6}]]
        set anchor "bottom left"
    } else {
        set position [list [expr {$x_high - 1.0}] [expr {$top - 1.2}]]
        set anchor "top right"
    }
    add_label -position $position -anchor $anchor -color white -size 9 \
        "spare group $group: [join [lmap cell $cells { lindex $cell 0 }] {, }]"
}
set scale_x [expr {$x_low + 1.5}]
set scale_y [expr {$y_low + 1.5}]
gui::add_ruler $scale_x $scale_y [expr {$scale_x + 5.0}] $scale_y "5 um"
save_image -area $area -width 800 $::env(CHANGE_IMAGE)
puts [format "image: %s, x %.1f to %.1f um, y %.1f to %.1f um" $::env(CHANGE_IMAGE) \
    [lindex $area 0] [lindex $area 2] [lindex $area 1] [lindex $area 3]]
