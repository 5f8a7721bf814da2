# Engine fill and final reports

set ::clock_tree_built 1
load_stage 12_eco

# Fill the gaps in the spine's rows, and join the fillers' rails to the supplies.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Check the routing once more, now with the fillers in place.
drt::check_drc -output_file $build/final_drc.rpt
set violations [count_violations $build/final_drc.rpt]
set antennas [check_antennas]
puts "final: $violations routing violations, $antennas nets break the antenna rules"

# Write the layout before extraction, which drops the router's patches.
save_stage 13_finish
write_def $build/final.def
write_verilog $build/final.v
puts "saved: $build/final.def and $build/final.v"

# timing on extracted wires at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners "final"
report_clock_levels "final"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_clock_skew
report_clock_latency -include_internal_latency

# Count the cells and their area, taps, fillers and blocks aside.
lassign [count_cells] cells area
puts [format "final: %d cells of %.1f um2" $cells $area]
