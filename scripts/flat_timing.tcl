# Flat timing across both levels

# One session times one mode at one corner, named in FLAT_MODE and FLAT_CORNER. FLAT_TOP and FLAT_TILE
# name each level's sign-off output folder, which holds layout/final.v and parasitics/CORNER.spef.
set failures 0
set skew_limit 100.0

proc item {passed name text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    if {!$passed} {
        incr failures
    }
}

proc finish {} {
    global failures mode corner
    puts "FLAT_TIMING $mode $corner [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures != 0}]
}

# inputs
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "?"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]
if {$mode ni {func shift} || $corner ni {SS FF}} {
    item 0 inputs "FLAT_MODE must be func or shift and FLAT_CORNER SS or FF"
    finish
}
set files {}
foreach level {TOP TILE} {
    if {![info exists ::env(FLAT_$level)]} {
        item 0 inputs "FLAT_$level is not set"
        finish
    }
    set folder $::env(FLAT_$level)
    dict set files $level netlist $folder/layout/final.v
    dict set files $level spef $folder/parasitics/$corner.spef
    foreach file [dict values [dict get $files $level]] {
        if {![file readable $file]} {
            item 0 inputs "missing $file"
        }
    }
}
if {$failures} {
    finish
}
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# The SRAM master is release 1.0's unless SRAM_MASTER names another.
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]

# The SRAM has a typical view alone, which the SDC derates.
puts "flat timing: $mode at $corner, reading the libraries"
suppress_message STA 1212
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_*]] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/$sram_master.lib

# Link the top with the tile's netlist, and annotate each tile copy with the tile's parasitics.
if {[catch {
    read_verilog [dict get $files TOP netlist]
    read_verilog [dict get $files TILE netlist]
    link_design ekf_engine
    puts "flat timing: reading [dict get $files TOP spef]"
    read_spef [dict get $files TOP spef]
    set tiles [lsort [lmap cell [get_cells -filter "ref_name == ekf_tile" *] { get_full_name $cell }]]
    foreach tile $tiles {
        puts "flat timing: reading [dict get $files TILE spef] for $tile"
        read_spef -path $tile [dict get $files TILE spef]
    }
} message]} {
    item 0 inputs $message
    finish
}
item [expr {[llength $tiles] == 8}] tiles "[llength $tiles] tile instances, 8 expected"

# Every driver with a load must have its parasitics, or its delays would be guessed. Outputs that
# drive nothing (such as unused carries) have no net in the parasitics and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
item [expr {[regexp {Found \d+ unannotated drivers} $annotation] && ![llength $unannotated]}] parasitics/$corner \
    [string trim "[llength $unannotated] drivers with loads but without parasitics, or with them only in part [lrange $unannotated 0 4]"]

# Constrain the top in this mode, with the port budgets counted from the built tree and the clocks
# propagated through both levels. FLAT_SDC names another release's constraints.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[info exists ::env(FLAT_SDC)]} {
    source $::env(FLAT_SDC)
    puts [format "flat timing: clk period %.0f ps from %s" [get_property [get_clocks clk] period] $::env(FLAT_SDC)]
} else {
    source constraints/ekf_engine.sdc
}
set_propagated_clock [all_clocks]

# Read the number beside a label in a report.
proc figure {command label} {
    with_output_to_variable text $command
    foreach line [split $text \n] {
        if {[regexp "^\\s*$label\\s+(-?\[0-9.\]+)" $line -> value]} {
            return $value
        }
        if {[regexp "^\\s*(-?\[0-9.\]+)\\s+$label" $line -> value]} {
            return $value
        }
    }
    error "no '$label' in the report of '$command'"
}

# setup and hold, in ps
foreach check {setup hold} side {-max -min} {
    if {[catch {
        set worst [figure "report_worst_slack $side -digits 3" "worst slack [string range $side 1 end]"]
        set total [figure "report_tns $side -digits 3" "tns [string range $side 1 end]"]
    } message]} {
        item 0 $check/$mode/$corner $message
        continue
    }
    item [expr {$worst >= 0}] $check/$mode/$corner "WNS $worst ps, TNS $total ps"
}

# worst paths and the largest skew on one path, derated and clock gates included, for the record
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Spread of the clock's arrival over the registers of both levels and the SRAM clock pins, which
# the specification holds within 100 ps. Clock gates are not sinks, so the tiles' gates, clocked
# early by the tiles' own insertion delay, take no part. The spread is judged without the 5%
# derates, which time every path already; with the early derate on the earliest pin and the late
# one on the latest it is printed as well.
set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
set srams [llength [lsearch -all $registers *u_ram]]
item [expr {$srams == 12}] srams "$srams SRAMs among [llength $registers] registers, 12 expected"

proc clock_spread {} {
    with_output_to_variable text { report_clock_latency -include_internal_latency -digits 3 }
    puts $text
    set pins {}
    set rise [string range $text [string first "rise -> rise" $text] [string first "fall -> fall" $text]]
    foreach line [split $rise \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+network latency (\S+)\s*$} $line -> value pin]} {
            lappend pins $value $pin
        }
        regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> spread
    }
    if {[llength $pins] != 4 || ![info exists spread]} {
        error "no earliest and latest clock pin and skew in the clock latency report"
    }
    return [concat $pins $spread]
}
if {[catch {
    set derated [clock_spread]
    unset_timing_derate
    set nominal [clock_spread]
} message]} {
    item 0 skew/$mode/$corner $message
} else {
    lassign $nominal early first_pin late last_pin spread
    item [expr {$spread <= $skew_limit}] skew/$mode/$corner [format \
        "clock arrival from %.1f ps (%s) to %.1f ps (%s), %.1f ps across both levels, at most %.0f ps" \
        $early $first_pin $late $last_pin $spread $skew_limit]
    puts [format "flat timing: with the derates, %.1f to %.1f ps, %.1f ps across both levels" \
        [lindex $derated 0] [lindex $derated 2] [lindex $derated 4]]
}

# FLAT_TILE_PIN_SPREAD (ps) asks for the balance of a release that drives each tile's clock pin
# earlier by the tile's own insertion delay: the tile clock pins within that spread at SS, and the
# spread across both levels within the limit with the derates on its two extremes too (the late
# one on the latest arrival, the early one on the earliest). The arrivals are those without
# derates, which the session now holds.
if {[info exists ::env(FLAT_TILE_PIN_SPREAD)] && [info exists nominal]} {
    set pin_limit $::env(FLAT_TILE_PIN_SPREAD)
    lassign $nominal early first_pin late last_pin
    set derated_spread [expr {1.05 * $late - 0.95 * $early}]
    item [expr {$derated_spread <= $skew_limit}] skew_derated/$mode/$corner [format \
        "latest %.1f ps x 1.05 = %.1f ps, earliest %.1f ps x 0.95 = %.1f ps, %.1f ps across both levels, at most %.0f ps" \
        $late [expr {1.05 * $late}] $early [expr {0.95 * $early}] $derated_spread $skew_limit]

    # Give each group of clock sinks the earliest and latest arrival, with their pins.
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string match {u_tile[0-7]/*} $name]} {
            set group "tile registers"
        } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
            set group "SRAM clock pins"
        } else {
            set group "top registers"
        }
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late [get_property $pin arrival_max_rise]
        if {![dict exists $groups $group]} {
            dict set groups $group [list $pin_early $name $pin_late $name 0]
        }
        lassign [dict get $groups $group] group_early early_name group_late late_name count
        if {$pin_early < $group_early} {
            set group_early $pin_early
            set early_name $name
        }
        if {$pin_late > $group_late} {
            set group_late $pin_late
            set late_name $name
        }
        dict set groups $group [list $group_early $early_name $group_late $late_name [incr count]]
    }
    foreach group {"top registers" "SRAM clock pins" "tile registers"} {
        if {![dict exists $groups $group]} {
            item 0 sinks/$mode/$corner "no $group among the clock sinks"
            continue
        }
        lassign [dict get $groups $group] group_early early_name group_late late_name count
        puts [format "flat timing: clock at %d %s from %.1f ps (%s) to %.1f ps (%s)" \
            $count $group $group_early $early_name $group_late $late_name]
    }

    # The timer gives a tile's clock pin, a hierarchical pin here, its driver's arrival without the
    # wire. Time each pin at the cells that it feeds inside the tile instead, whose wire is the same in
    # every copy. The pins are compared early with early and late with late, since one pin's early
    # and late arrival differ by the slews of the analysis, which is no spread between pins.
    set arrivals {}
    foreach tile $tiles {
        set loads [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input && is_hierarchical == 0"]
        if {![llength $loads]} {
            item 0 tile_pins/$mode/$corner "no cell on the clock net inside $tile"
            continue
        }
        lappend arrivals [list $tile [tcl::mathfunc::min {*}[lmap load $loads { get_property $load arrival_min_rise }]] \
            [tcl::mathfunc::max {*}[lmap load $loads { get_property $load arrival_max_rise }]]]
    }
    set by_late [lsort -real -index 2 $arrivals]
    set by_early [lsort -real -index 1 $arrivals]
    set late_spread [expr {[lindex $by_late end 2] - [lindex $by_late 0 2]}]
    set early_spread [expr {[lindex $by_early end 1] - [lindex $by_early 0 1]}]
    set text [format "%d tile clock pins from %.1f ps (%s) to %.1f ps (%s) late, %.1f ps apart late and %.1f ps early" \
        [llength $arrivals] [lindex $by_late 0 2] [lindex $by_late 0 0] [lindex $by_late end 2] [lindex $by_late end 0] \
        $late_spread $early_spread]
    if {$corner eq "SS"} {
        item [expr {[llength $arrivals] == 8 && max($late_spread, $early_spread) <= $pin_limit}] tile_pins/$mode/$corner \
            [format "%s, at most %.0f ps" $text $pin_limit]
    } else {
        puts "flat timing: clock at $text"
    }
}

finish
