# Engine metal-only ECO: the change's connections on the signed-off layout

# Only pins change nets here: no cell is added, removed, resized or moved, and no wire is touched.
source flow/ekf_engine/eco_metal_setup.tcl
read_def $build/start.def
source $build/plan.tcl

set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the start"
    }
    return $inst
}

# Break each tie and move each cut pin, then join the pins to their nets, creating the new ones.
set created 0
foreach {inst_name pin net_name} [dict get $plan connect] {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {$net_name ni [dict get $plan nets new]} {
            error "eco: no net $net_name in the start"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr created
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    puts "eco: $inst_name/$pin from $old_name to $net_name"
}
puts "eco: [expr {[llength [dict get $plan connect]] / 3}] pins joined, $created nets created"

# Every cell keeps its master and place.
foreach {inst_name master} [dict get $plan cells] {
    set inst [find_inst $inst_name]
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $inst_name is [[$inst getMaster] getName], not $master"
    }
}

write_def $build/eco_edit.def
write_verilog $build/eco_edit.v
puts "eco: wrote $build/eco_edit.def and $build/eco_edit.v"
