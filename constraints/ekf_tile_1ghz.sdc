# Tile timing constraints of the 1.0 GHz grade (release 2.0)

# One file serves both modes, so that their budgets stand side by side. Sign-off names the mode in
# SIGNOFF_MODE; the flow leaves it unset and builds in func, with scan_en left free for hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "ekf_tile_1ghz.sdc: no mode $mode"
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

# scan_en selects the mode in sign-off. The flow leaves it free, so that both paths into the scan
# flops get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Hold scan_en at 0 in func and at 1 in shift, so that each mode times only its own scan flop input.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# drivers and loads
# Every input is driven by a register or repeater of the top that sits at the tile's edge, and every
# output loads one register pin of the top through a short wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

# The clock pin is driven by the last buffer of the top's tree, a BUFx4 or smaller.
# Leave it out when timing views are written, since a view counts it into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {xbar_* bcast_* cmd_* wb_grant rst_n scan_en scan_in*}]
set data_outputs [get_ports {wb_valid wb_data* scan_out*}]

if {$mode eq "func"} {
    # Leave 700 ps (70% of the period, as in release 1.0) outside the tile on every port. Each port
    # is registered inside the tile and the top's crossbar output register sits at the tile's edge,
    # so the 300 ps inside cover the pin-to-register wire. Scan and reset ports share the budget of
    # the data ports.
    set_input_delay {*}$outside -max 700 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 700 $data_outputs
    set_output_delay {*}$outside -min 0 $data_outputs

    # Sign-off holds scan_en constant, so none of its transitions is timed there. The flow leaves it
    # free and gives it the whole cycle, as at the top: with 700 ps outside, repair spent itself on
    # the scan enables of 4,700 flops (-97 ps after placement) instead of the lanes.
    if {![info exists ::env(SIGNOFF_MODE)]} {
        set_input_delay {*}$outside -max 0 [get_ports scan_en]
    }
} else {
    # Leave half of the 10 ns shift period outside on every port, since shift paths are short.
    set_input_delay {*}$outside -max 5000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 5000 $data_outputs
    set_output_delay {*}$outside -min 0 $data_outputs
}
