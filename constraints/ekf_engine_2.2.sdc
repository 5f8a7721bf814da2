# Engine timing constraints of release 2.3, the 1.0 GHz grade with the port transfer and tile reset
# mends. The port budgets outside keep release 1.0's picoseconds, as the grade's limits give them.

# One file serves both modes, so that their budgets stand side by side. Sign-off names the mode in
# SIGNOFF_MODE; the flow leaves it unset and builds in func, with scan_en left free for hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "ekf_engine_2.2.sdc: no mode $mode"
}

# clk
if {$mode eq "func"} {
    set period 1000
} else {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% more, because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan_en selects the mode in sign-off. The flow leaves it free, so that both paths into the scan
# flops get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Hold scan_en at 0 in func and at 1 in shift, so that each mode times only its own scan flop input.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# drivers and loads
# The streams' driver and load (BUFx2, 5 fF) serve the reset and scan ports too, which come from
# neighbours of the same kind.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The clock pin is driven by the chip's clock tree, whose last buffer is a BUFx4 or smaller.
# Leave it out when timing views are written, since a view counts it into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set measurement [get_ports {meas_valid meas_data* meas_first}]
set result [get_ports res_ready]
set covariance [get_ports {cov_req_valid cov_req_write cov_req_addr* cov_req_data* cov_rsp_ready}]
set test [get_ports {scan_en scan_in*}]
set data_inputs [concat $measurement $result $covariance $test]
set data_outputs [get_ports {meas_ready res_valid res_data* res_first cov_req_ready cov_rsp_valid cov_rsp_data* scan_out*}]

if {$mode eq "func"} {
    # measurement stream, west edge: the tracker sits across the die
    set_input_delay {*}$outside -max 555 $measurement
    set_output_delay {*}$outside -max 555 [get_ports meas_ready]

    # result stream, east edge, and covariance port, north edge: both neighbours abut
    set_input_delay {*}$outside -max 445 [concat $result $covariance]
    set_output_delay {*}$outside -max 445 [get_ports {res_valid res_data* res_first cov_req_ready cov_rsp_valid cov_rsp_data*}]

    # Leave 555 ps outside on the scan ports, as on the measurement stream. The test controller drives
    # them from the north and south edges, and only capture uses them in this mode.
    set_input_delay {*}$outside -max 555 [get_ports scan_in*]
    set_output_delay {*}$outside -max 555 [get_ports scan_out*]

    # Sign-off holds scan_en constant, so none of its transitions is timed there. The flow leaves it
    # free and gives it the whole cycle, so that repair builds its tree through to the tiles' own
    # scan_en trees without chasing a budget that sign-off never checks.
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set_input_delay {*}$outside -max 555 [get_ports scan_en]
    } else {
        set_input_delay {*}$outside -max 0 [get_ports scan_en]
    }
} else {
    # Leave half of the 10 ns shift period outside on every port, since shift paths are short.
    set_input_delay {*}$outside -max 5000 $data_inputs
    set_output_delay {*}$outside -max 5000 $data_outputs
}
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -min 0 $data_outputs

# reset
# The input delay of rst_n only names its clock, since the bound below sets its timing.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asynchronous to clk. It reaches the first flop of the units' reset synchronizer, whose
# second flop gives a late sample a cycle to settle, and clears the tiles' synchronizer, whose
# release is retimed to clk. Bound the wire from the south edge to both within most of a cycle,
# in place of a setup check against a clock it doesn't follow.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, since a sample that misses an edge is taken at the next one.
set_false_path -hold -from [get_ports rst_n]
