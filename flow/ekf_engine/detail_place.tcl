# Engine repair and detailed placement

load_stage 8_scan_stitch

# Buffer every port whose net meets logic other than registers and repeaters, since sign-off wants a
# buffer at each switching port (66 ports of the covariance port and the streams had none in
# signoff-top-01). Repair must not take the buffers out again.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential] && ![string match BUF* [$master getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    if {$direction eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
            -buffer_name ${name}_buffer -net_name ${name}_buffered]
    } else {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
            -buffer_name ${name}_buffer -net_name ${name}_unbuffered]
    }
    set_dont_touch $buffer
    incr port_buffers
}
puts "port buffers: $port_buffers"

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

# Connect the supplies of the repair buffers, then stop at a cell or block without a supply or a
# grid that misses one.
global_connect
check_supplies "detailed placement"
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing at the slow corner, ideal clocks, tiles by their placed timing model
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# Show the worst paths between registers too, and the slowest SRAM read, which bounds the spine.
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] \
    -filter "direction == output"] -format end -digits 1
report_design_area

# count the placed cells and their area, taps and blocks aside
lassign [count_cells] cells area tap_area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "placed: %d cells of %.1f um2, taps %.1f um2, %.1f%% of the spine's rows" \
    $cells $area $tap_area [expr {100.0 * ($area + $tap_area) / $row_area}]]

save_stage 9_detail_place 1
write_verilog $build/9_detail_place.v
