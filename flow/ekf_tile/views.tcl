# Tile timing view at one corner

# Read the views' copy of the constraints, which has no driving cells.
set sdc_file $build/views/ekf_tile.sdc
set ::clock_tree_built 1
load_stage 12_finish

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners "view, ports undriven"

# Write the corner's Liberty model, with the tree's insertion delay at the clock port.
set corner [lindex $corners 0]
set view $build/views/ekf_tile_$corner.lib
write_timing_model -corner $corner -library_name ekf_tile_$corner -cell_name ekf_tile $view
puts [format "view: %s, insertion delay %.1f ps" $view [mean_clock_arrival clk $corner]]
