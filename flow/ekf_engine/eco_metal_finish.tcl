# Engine metal-only ECO: checks and timing of the spliced layout

set ::clock_tree_built 1
source flow/ekf_engine/settings.tcl
source flow/ekf_engine/setup.tcl
read_def $build/final.def
read_sdc $sdc_file

# The DEF holds no routing layers, which the database of the finish stage keeps from the flow.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set_wire_values

# placement and routing of the whole layout, held and new wiring together
check_placement -verbose
drt::check_drc -output_file $build/final_drc.rpt
set violations [count_violations $build/final_drc.rpt]
set antennas [check_antennas]
puts "final: $violations routing violations, $antennas nets break the antenna rules"
write_verilog $build/final.v
write_db $build/13_finish.odb
puts "saved: $build/final.v and $build/13_finish.odb"

# timing on extracted wires at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners "final"
report_clock_levels "final"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
if {[info exists ::env(ECO_REPORT_PINS)]} {
    foreach pin $::env(ECO_REPORT_PINS) {
        report_checks -path_delay max -to $pin -digits 1
        report_checks -path_delay min -to $pin -digits 1
    }
}
