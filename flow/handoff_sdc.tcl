# Hand-off constraints of one level, mode and corner

source flow/handoff_load.tcl
set mode $::env(SIGNOFF_MODE)

# Read the project's constraints in the mode that SIGNOFF_MODE names once the wires are extracted,
# since they pick the register nearest the mean clock arrival when they are read. The stage is
# loaded with empty constraints for that reason.
file mkdir $out/work
set project_sdc $sdc_file
set sdc_file $out/work/empty_${mode}_[join $corners _].sdc
close [open $sdc_file w]
load_stage $finish
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $project_sdc
set_propagated_clock [all_clocks]
set sdc_file $project_sdc

# Write the constraints as the router holds them. The reference register is the one nearest the
# mean arrival at the corners loaded, so each corner is written in a session of its own, as
# sign-off reads it.
set written $out/work/${level}_${mode}_[join $corners _].sdc
write_sdc -digits 4 $written
set channel [open $written]
set lines [split [string trimright [read $channel]] \n]
close $channel

# Give the early and late arrival of the rising clock at a pin, at one corner.
proc clock_edges {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "handoff: no clock arrival at [get_full_name $pin] at $corner"
    }
    list $early $late
}

# Resolve each port delay's reference pin into a number at each corner: a -max delay counts from
# the late arrival at the reference register and a -min delay from the early one, as the
# integrator's timer takes them. Lines without -min or -max are split in two.
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
foreach corner $corners {
    set file $out/${level}_${mode}_$corner.sdc
    set references {}
    set body {}
    set started 0
    foreach line $lines {
        if {[string match "current_design *" $line]} {
            set started 1
        }
        if {!$started} {
            continue
        }

        # Drop the slow library's name from the drivers, so that each corner takes its own cell.
        regsub {set_driving_cell -library \S+ } $line {set_driving_cell } line

        if {![regexp $delay_pattern $line -> command value before pin after]} {
            if {[string match "*-reference_pin*" $line]} {
                error "handoff: a reference pin in a form that this script does not resolve: $line"
            }
            lappend body $line
            continue
        }
        if {![dict exists $references $pin]} {
            dict set references $pin [clock_edges [get_pins $pin] $corner]
        }
        lassign [dict get $references $pin] early late
        set words "$before$after"
        if {[regexp {(^| )-(min|max)( |$)} $words -> - side]} {
            set sides [list $side]
        } else {
            set sides {max min}
        }
        foreach side $sides {
            set shift [expr {$side eq "max" ? $late : $early}]
            if {$command eq "set_output_delay"} {
                set shift [expr {-$shift}]
            }
            set side_words $words
            if {[llength $sides] > 1} {
                set side_words "-$side $words"
            }
            lappend body [format "%s %.4f %s" $command [expr {$value + $shift}] [string trim [regsub -all {  +} $side_words " "]]]
        }
    }

    set channel [open $file w]
    puts $channel "# $level constraints, mode $mode, corner $corner, written by flow/handoff_sdc.tcl from $source_db and $sdc_file"
    puts $channel "# The port delays count from the clock edge at the clock port; each holds the clock's arrival at"
    puts $channel "# the register that the project's constraints count the port budgets from, at this corner."
    dict for {pin edges} $references {
        puts $channel [format "# reference register %s: early %.4f, late %.4f" $pin {*}$edges]
    }
    puts $channel [join $body \n]
    close $channel
    puts "handoff: $file, [dict size $references] reference pins resolved"
}
