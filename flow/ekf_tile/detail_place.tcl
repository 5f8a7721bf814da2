# Tile repair and detailed placement

load_stage 7_scan_stitch

# Buffer long and heavy nets, scan_en among them, and size drivers for slew and load.
estimate_parasitics -placement
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop at an unconstrained endpoint, a missing clock or a loop.
with_output_to_variable problems { check_setup -verbose }
if {[string trim $problems] ne ""} {
    puts $problems
    error "detailed placement: the timing setup is incomplete"
}

# Connect the supplies of the repair buffers, then stop at a cell without a supply or a grid that
# misses a cell.
global_connect
check_supplies "detailed placement"
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# The ports' paths hold most of the list above, so show the worst paths between registers too.
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -from [all_registers] -to [all_registers] -digits 1
report_design_area

# count the placed cells and their area, taps aside
lassign [count_cells] cells area tap_area
puts [format "placed: %d cells of %.1f um2, taps %.1f um2, %.1f%% of the core" \
    $cells $area $tap_area [expr {100.0 * ($area + $tap_area) / [core_area]}]]

save_stage 8_detail_place 1
write_verilog $build/8_detail_place.v
