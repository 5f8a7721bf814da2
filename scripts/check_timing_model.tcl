# Engine timing model against the routed netlist

set handoff $::env(CHECK_HANDOFF)
set work $::env(CHECK_DIR)
set corners {ss ff}
set platform $::env(FLOW_HOME)/platforms/asap7

# The SRAM master is release 1.0's unless SRAM_MASTER names another.
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]

# port groups by interface and direction
set groups {
    meas_in {meas_valid meas_data* meas_first}
    meas_out {meas_ready}
    res_in {res_ready}
    res_out {res_valid res_data* res_first}
    cov_in {cov_req_valid cov_req_write cov_req_addr* cov_req_data* cov_rsp_ready}
    cov_out {cov_req_ready cov_rsp_valid cov_rsp_data*}
    scan_in {scan_in*}
    scan_out {scan_out*}
}

# Give a group's worst setup and hold slack, from its ports.
proc group_slacks {patterns} {
    set setup inf
    set hold inf
    foreach port [get_ports $patterns] {
        set setup [expr {min($setup, [get_property $port slack_max])}]
        set hold [expr {min($hold, [get_property $port slack_min])}]
    }
    list $setup $hold
}

# Give the hand-off constraints at a corner without the design's name, so that a wrapper can read them.
proc constraints_copy {corner} {
    global handoff work
    set channel [open $handoff/ekf_engine_func_$corner.sdc]
    set text [read $channel]
    close $channel
    set copy $work/constraints_$corner.sdc
    set channel [open $copy w]
    puts $channel [regsub -all -line {^current_design .*$} $text {}]
    close $channel
    return $copy
}

# Read the cell libraries and the SRAM view at a corner. A grade that places SLVT cells names its
# flavours in CHECK_VT_FLAVOURS.
proc read_cell_libraries {corner} {
    global platform
    set process [string toupper $corner]
    set lib_dir $platform/lib/NLDM
    set flavours {LVT RVT}
    if {[info exists ::env(CHECK_VT_FLAVOURS)]} {
        set flavours $::env(CHECK_VT_FLAVOURS)
    }
    foreach vt $flavours {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/$::sram_master.lib
}

# Write every group's slacks to the side's file.
proc write_slacks {file} {
    global groups
    set channel [open $file w]
    dict for {group patterns} $groups {
        puts $channel "$group [group_slacks $patterns]"
    }
    close $channel
}

# routed side at one corner
# Both sides read the engine's hand-off constraints in func at the corner, so that the port budgets
# count from the same clock arrival. The tiles are timed by their models, as in the engine's flow.
if {[info exists ::env(CHECK_SIDE)] && $::env(CHECK_SIDE) eq "routed"} {
    set corner $::env(CHECK_CORNER)
    set ::env(CORNERS) $corner
    source flow/ekf_engine/settings.tcl
    source flow/ekf_engine/setup.tcl
    read_db $build/13_finish.odb
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    read_sdc [constraints_copy $corner]
    write_slacks $work/routed_$corner.txt
    puts "timing model: routed side at $corner written"
    exit 0
}

# model side at one corner
# The wrapper takes the engine's ports from the hand-off netlist and joins each to the model's pin
# of the same name.
if {[info exists ::env(CHECK_SIDE)] && $::env(CHECK_SIDE) eq "model"} {
    set corner $::env(CHECK_CORNER)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $handoff/ekf_engine.lef
    read_cell_libraries $corner
    read_liberty $::env(CHECK_MODEL_[string toupper $corner])

    set channel [open $handoff/ekf_engine.v]
    set declarations {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        }
    }
    close $channel
    set wrapper $work/wrapper_$corner.v
    set channel [open $wrapper w]
    puts $channel "module ekf_engine_model ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  ekf_engine u_engine ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ekf_engine_model

    read_sdc [constraints_copy $corner]
    write_slacks $work/model_$corner.txt
    puts "timing model: model side at $corner written"
    exit 0
}

# inputs
file mkdir $work
foreach file [list $handoff/ekf_engine.v $handoff/ekf_engine.lef $::env(CHECK_MODEL_SS) $::env(CHECK_MODEL_FF) \
        $handoff/ekf_engine_func_ss.sdc $handoff/ekf_engine_func_ff.sdc] {
    if {![file readable $file]} {
        puts "timing model: $file is missing"
        puts "TIMING_MODEL FAIL"
        exit 1
    }
}

# Check that each model holds the engine's cell and its clock tree delays.
set failures 0
foreach corner $corners {
    set model $::env(CHECK_MODEL_[string toupper $corner])
    set channel [open $model]
    set text [read $channel]
    close $channel
    foreach {section pattern} {
        "cell ekf_engine" {cell \("?ekf_engine"?\)}
        "clock pin" {pin\("?clk"?\)}
        "clock tree delay" {timing_type : max_clock_tree_path}
        "setup checks" {timing_type : setup_rising}
        "hold checks" {timing_type : hold_rising}
        "output delays" {timing_type : rising_edge}
    } {
        if {![regexp $pattern $text]} {
            puts "timing model: $model has no $section"
            incr failures
        }
    }
}
if {$failures} {
    puts "TIMING_MODEL FAIL"
    exit 1
}

# Run each side at each corner in a router session of its own.
foreach corner $corners {
    foreach side {routed model} {
        puts "timing model: $side side at $corner"
        set ::env(CHECK_SIDE) $side
        set ::env(CHECK_CORNER) $corner
        file delete $work/${side}_$corner.txt
        if {[catch {exec {*}$::env(ROUTER_RUN) scripts/check_timing_model.tcl > $work/${side}_$corner.log 2>@1}]
                || ![file exists $work/${side}_$corner.txt]} {
            puts "timing model: the $side session at $corner failed, see $work/${side}_$corner.log"
            puts "TIMING_MODEL FAIL"
            exit 1
        }
    }
}

# Compare the worst slack of each port group and corner. The tolerance is 10 ps (0.9% of the
# period), four times the largest gap seen on a good model, since the model keeps one arc a port,
# read from tables, and a clock-to-output arc scaled by 1.1 already moves its group by 19 ps.
set tolerance 10.0
proc read_groups {file} {
    set channel [open $file]
    set found {}
    foreach line [split [string trim [read $channel]] \n] {
        dict set found [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    return $found
}
foreach corner $corners {
    set routed [read_groups $work/routed_$corner.txt]
    set model [read_groups $work/model_$corner.txt]
    dict for {group patterns} $groups {
        foreach index {0 1} check {setup hold} {
            set old [lindex [dict get $routed $group] $index]
            set new [lindex [dict get $model $group] $index]
            if {[catch {expr {$new - $old}} difference] || ![string is double -strict $difference]
                    || [string match -nocase *inf* "$old $new"]} {
                set passed 0
                set difference nan
            } else {
                set passed [expr {abs($difference) <= $tolerance}]
            }
            puts [format "%s %-8s %s %-5s routed %9.2f ps, model %9.2f ps, difference %+.2f ps" \
                [expr {$passed ? "PASS" : "FAIL"}] $group $corner $check $old $new $difference]
            if {!$passed} {
                incr failures
            }
        }
    }
}
puts "TIMING_MODEL [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures != 0}]
