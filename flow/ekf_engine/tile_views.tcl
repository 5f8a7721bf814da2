# Tile views for the engine's placement

# Take the tile's settings and libraries, and keep the top's folder for the views.
source flow/ekf_engine/settings.tcl
set views $build
source flow/ekf_tile/settings.tcl
source flow/ekf_tile/setup.tcl

# Leave the clock port's driver out of the constraints, since a view counts it into every arc.
set ::env(TIMING_VIEWS) 1
load_stage 8_detail_place

# Write the slow-corner timing model by placement wires, with ideal clocks as in the tile's stages.
estimate_parasitics -placement
write_timing_model -library_name ekf_tile_ss -cell_name ekf_tile $views/ekf_tile_ss.lib

# Block every layer that the tile uses over its whole outline, but for the pins.
write_abstract_lef -bloat_occupied_layers $views/ekf_tile.lef
puts "views: $views/ekf_tile.lef and $views/ekf_tile_ss.lib from $build/8_detail_place.odb"
