# Engine layout picture

source flow/ekf_engine/settings.tcl

# the routed engine, with the tiles and SRAMs as blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
# SLVT too, which only the 1.0 GHz grade uses
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $sram_lef
read_lef $tile_lef
read_def $build/final.def

# Draw the cells and signal wires, without the supply grid and the fillers.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Save the whole die, 600 pixels wide.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width 600 $::env(ENGINE_IMAGE)
puts "image: $::env(ENGINE_IMAGE)"
