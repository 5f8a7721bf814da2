# Engine metal-only ECO: routing of the changed nets alone

# The session holds the edited start and nothing else of the flow. Every net that the change
# leaves alone becomes a special net whose shapes are special wires, so the router treats them as
# fixed metal and moves none of them. A net that the change reads keeps its wiring the same way
# and is routed only from one of its own pins to its new pins. A net that the change cuts is
# routed again, and must have nothing above M5.
source flow/ekf_engine/eco_metal_setup.tcl
read_def $build/eco_edit.def
source $build/plan.tcl

set block [ord::get_db_block]
set held_layers {V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    return $net
}

# Give a via's cut layer or a wire's metal.
proc shape_layer {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            error "eco route: a via that the technology lacks"
        }
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "CUT"} {
                return [$layer getName]
            }
        }
        error "eco route: via [$via getName] has no cut"
    }
    return [[$shape getTechLayer] getName]
}

# Tell whether any shape of a net's wire lies on a held layer.
proc on_held_layers {net} {
    global held_layers
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[shape_layer $shape] in $held_layers} {
            return 1
        }
    }
    return 0
}

# Give a wire's shapes to its net as special wires.
proc hold_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            odb::dbSBox_create $swire [$shape getTechVia] [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# nets of the change, by kind
set new_nets [dict get $plan nets new]
set read_nets [dict get $plan nets read]
set cut_nets [dict get $plan nets cut]
set changed [concat $new_nets $read_nets $cut_nets]

# Hold every other signal net as fixed metal.
set start [clock seconds]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} {
        continue
    }
    hold_shapes $net
    $net setSpecial
    incr held
}
puts "eco route: $held nets held as fixed metal in [expr {[clock seconds] - $start}] s"

# A read net keeps its wiring and is routed from its attach pin to its new pins only.
foreach name $read_nets {
    set net [find_net $name]
    hold_shapes $net
    set keep {}
    foreach pin [concat [list [join [dict get $plan attach $name] /]] [dict get $plan new_pins $name]] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco route: no cell for $pin"
        }
        lappend keep [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getId]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getId] ni $keep} {
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
    }
    puts "eco route: read net $name branches from [join [dict get $plan attach $name] /] to [llength [$net getITerms]] pins"
}

# A cut net is routed again on M1 to M5, so it may hold nothing above.
foreach name $cut_nets {
    set net [find_net $name]
    if {[on_held_layers $net]} {
        error "eco route: cut net $name has wiring on a held layer"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: cut net $name routed again"
}

# Route the changed nets below the held layers. Without -allow_congestion the global route stops
# the session on any overflow, so no detailed route starts from one.
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -output_drc $build/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
# The read nets' pins that this session detached touch their own held wiring, which the router
# counts as shorts and small metal. The spliced layout is checked whole in the finish session.
set violations [count_violations $build/eco_route_drc.rpt]
puts "eco route: $violations violations, counting the detached pins of read nets"
write_def $build/eco_routed.def
puts "eco route: wrote $build/eco_routed.def"
