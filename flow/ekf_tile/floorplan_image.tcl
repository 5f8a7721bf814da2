# Tile floorplan picture

set platform $::env(FLOW_HOME)/platforms/asap7

# the placed tile, of which only the spare groups are drawn
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(TILE_DEF)
source flow/spares_image.tcl

# Hide the supply grid, the taps and the pins' nets, and mark the spare groups.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
highlight_spares 0

# Name the pins' edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
add_label -position [list [expr {$side / 2}] -3] -anchor "top center" -color white -size 9 \
    "xbar_, bcast_, cmd_, wb_, scan_"

# Save the die with a margin for the pin names, 600 pixels wide.
save_image -area [list -4 -8 [expr {$side + 4}] [expr {$side + 4}]] -width 600 $::env(TILE_IMAGE)
puts "image: $::env(TILE_IMAGE)"
