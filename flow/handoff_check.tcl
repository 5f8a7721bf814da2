# Hand-off constraints in the timer alone

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set corner $::env(CORNER)
set sdc $::env(CHECK_SDC)
set slacks $::env(CHECK_SLACKS)

# cell libraries of the corner, and for the engine the SRAM and the tile's model
# A grade that places SLVT cells names its flavours in CHECK_VT_FLAVOURS.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The SRAM master is release 1.0's unless SRAM_MASTER names another.
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]
set process [string toupper $corner]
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
if {$level eq "ekf_engine"} {
    read_liberty $lib_dir/$::sram_master.lib
    read_liberty $::env(CHECK_TILE_MODELS)/ekf_tile_$corner.lib
}

# Read the netlist and parasitics. A cell whose library was not read would be linked as an empty
# box and its paths lost, so the check stops on one.
read_verilog $out/$level.v
log_begin $slacks.link
link_design $level
log_end
set channel [open $slacks.link]
set text [read $channel]
close $channel
if {[regexp -line {^.*module \S+ not found.*$} $text line]} {
    puts "check: $line"
    puts "check: FAIL, $out/$level.v holds a cell without a timing view"
    exit 1
}
read_spef $out/${level}_$corner.spef

# Read the constraints. The project's own count the port budgets from the routed clock tree.
set project [string match constraints/* $sdc]
if {$project} {
    set ::clock_tree_built 1
}
puts "check: reading $sdc"
set messages $slacks.read
log_begin $messages
set failed [catch {read_sdc $sdc} result]
log_end
set channel [open $messages]
set text [string trim "[read $channel] $result"]
close $channel
if {$failed || [regexp -nocase {warning|error|invalid command} $text]} {
    puts "check: $sdc: $text"
    puts "check: FAIL, the timer does not read $sdc cleanly"
    exit 1
}
puts "check: $sdc read without a warning"
if {$project} {
    set_propagated_clock [all_clocks]
}

# Write the worst setup and hold slack through each port but the clock. A port that reaches no
# register has no slack.
set channel [open $slacks w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
        continue
    }
    puts $channel [format "%s %.3f %.3f" $name [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
puts "check: port slacks in $slacks"

# Compare with the slacks under the project's constraints, port group by port group. Both files
# count from the register nearest the mean clock arrival, but the router and this timer each pick
# it by their own delays, which differ by up to 0.5 ps at the engine. Two registers that close to
# the mean can still differ by several picoseconds in their early or late arrival, so every slack
# must match within 10 ps.
if {![info exists ::env(CHECK_AGAINST)]} {
    exit 0
}
proc read_slacks {file} {
    set channel [open $file]
    set found {}
    foreach line [split [string trim [read $channel]] \n] {
        dict set found [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    return $found
}
set before [read_slacks $::env(CHECK_AGAINST)]
set after [read_slacks $slacks]
set tolerance 10.0
set failures 0
set groups {}
dict for {port values} $before {
    set group [regsub {\[\d+\]$} $port {}]
    if {![dict exists $after $port]} {
        puts "check: $port has no slack under the hand-off constraints"
        incr failures
        continue
    }
    foreach side {0 1} name {setup hold} {
        set old [lindex $values $side]
        set new [lindex [dict get $after $port] $side]
        if {$old eq $new} {
            set difference 0.0
        } elseif {[catch {expr {$new - $old}} difference] || ![string is double -strict $difference]} {
            set difference inf
        }
        if {abs($difference) > $tolerance} {
            incr failures
        }
        set key [list $group $name]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $old $new $difference $difference]
        }
        lassign [dict get $groups $key] worst_old worst_new least most
        dict set groups $key [list [expr {min($worst_old, $old)}] [expr {min($worst_new, $new)}] \
            [expr {min($least, $difference)}] [expr {max($most, $difference)}]]
    }
}
dict for {key values} $groups {
    puts [format "check: %-14s %-5s project %9.3f ps, hand-off %9.3f ps, difference %+.3f to %+.3f ps" {*}$key {*}$values]
}
if {$failures} {
    puts "check: FAIL, $failures slacks differ by more than $tolerance ps"
    exit 1
}
puts "check: PASS, $corner [dict size $before] ports"
