# Hand-off session of one level

# Take the level's settings, its libraries at the corners in CORNERS and its stage procs. Both
# levels read their own routed build; only the hand-off folder is written.
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
if {$level eq "ekf_engine"} {
    source flow/ekf_engine/settings.tcl
    source flow/ekf_engine/setup.tcl
    set finish 13_finish
} elseif {$level eq "ekf_tile"} {
    set ::env(STAGES) {}
    source flow/ekf_tile/run_corners.tcl
    set finish 12_finish
} else {
    error "handoff: no level $level"
}

# The caller may name its own copy of the constraints.
if {[info exists ::env(HANDOFF_SDC)]} {
    set sdc_file $::env(HANDOFF_SDC)
}

set ::clock_tree_built 1
set source_db $build/$finish.odb

# Put the project's own first line in place of the router's, which names the tool.
proc replace_header {file comment} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    if {[string match "*generated-by*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set channel [open $file w]
    puts $channel $comment
    puts -nonewline $channel [join $lines \n]
    close $channel
}
