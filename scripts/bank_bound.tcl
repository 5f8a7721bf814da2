# Bank read to operand register depth

# BOUND_NETLISTS names the top's netlist and then the tile's. Every bank word must reach a tile operand
# register at exactly the fourth register edge after the SRAM's clock edge.
set failures 0
set expected_depth 4

proc item {passed name text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    if {!$passed} {
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "BANK_BOUND FAIL: $failures items"
        exit 1
    }
    puts "BANK_BOUND PASS"
    exit 0
}

# inputs
if {![info exists ::env(BOUND_NETLISTS)] || [llength $::env(BOUND_NETLISTS)] != 2} {
    item 0 inputs "set BOUND_NETLISTS to the top's netlist and the tile's"
    finish
}
foreach netlist $::env(BOUND_NETLISTS) {
    if {![file readable $netlist]} {
        item 0 inputs "missing $netlist"
        finish
    }
}
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# The SRAM master is release 1.0's unless SRAM_MASTER names another.
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]

# Link the top with the tile's netlist, flat, by the cells' and the SRAM's views.
puts "bank bound: reading the libraries"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_*] 0]
    }
}
read_liberty $platform/lib/NLDM/$sram_master.lib
foreach netlist $::env(BOUND_NETLISTS) {
    puts "bank bound: reading $netlist"
    read_verilog $netlist
}
if {[catch {link_design ekf_engine} message]} {
    item 0 link $message
    finish
}
set block [ord::get_db_block]

# the SRAMs, and the tiles, which must be linked to their netlist and not left as blocks
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        lappend srams $inst
    } elseif {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
        item 0 netlists "[$inst getName] is a block ($master), not linked to a netlist"
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
item [expr {[llength $srams] == 12}] srams "[llength $srams] SRAMs, 12 expected"
if {$failures} {
    finish
}

# Follow a net through combinational cells and return the registers whose D pin it reaches. Clock
# gate enables, scan inputs and macro pins end the search.
proc registers_after {net visited_name found_name} {
    upvar $visited_name visited $found_name found
    if {[info exists visited($net)]} {
        return
    }
    set visited($net) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match ICG* $name]} {
            continue
        }
        if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                set found($inst) 1
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                registers_after [$output getNet] visited found
            }
        }
    }
}

# Name a register's group: the instance name without bit indices and the synthesis suffix.
proc group_of {inst} {
    regsub {\$.*$} [$inst getName] {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    regsub {^u_tile[0-7]/} $name {u_tile*/} name
    return $name
}

proc is_operand {inst} {
    string match {u_tile[0-7]/u_operands.*} [$inst getName]
}

# Return the registers that a register's or an SRAM's outputs reach in one edge.
proc successors {inst} {
    set found [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            array unset visited
            array unset reached
            registers_after [$iterm getNet] visited reached
            foreach register [array names reached] {
                dict set found $register 1
            }
        }
    }
    return [dict keys $found]
}

# Walk the registers breadth first from each SRAM, and note every edge count at which each is reached.
# A register is followed once, and operand registers end a path.
foreach sram $srams {
    set name [$sram getName]
    set depths [dict create]
    set next [dict create]
    set queue {}
    foreach register [successors $sram] {
        dict set depths $register 1
        lappend queue $register
    }
    while {[llength $queue]} {
        set queue [lassign $queue register]
        if {[is_operand $register] || [dict exists $next $register]} {
            continue
        }
        set edge [expr {[lindex [dict get $depths $register] 0] + 1}]
        dict set next $register [successors $register]
        foreach successor [dict get $next $register] {
            if {![dict exists $depths $successor]} {
                dict set depths $successor $edge
                lappend queue $successor
            } elseif {$edge ni [dict get $depths $successor]} {
                dict lappend depths $successor $edge
            }
        }
    }

    # Find the registers that lead to an operand register.
    set leads [dict create]
    dict for {register edges} $depths {
        if {[is_operand $register]} {
            dict set leads $register 1
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {register successors} $next {
            if {[dict exists $leads $register]} {
                continue
            }
            foreach successor $successors {
                if {[dict exists $leads $successor]} {
                    dict set leads $register 1
                    set changed 1
                    break
                }
            }
        }
    }

    # Each of them must be reached at one edge count alone, and the operand registers at the fourth,
    # or some path is longer or shorter than the others.
    set operands 0
    set wrong {}
    set stages [dict create]
    foreach register [dict keys $leads] {
        set edges [lsort -integer [dict get $depths $register]]
        if {[is_operand $register]} {
            incr operands
            set good [expr {$edges eq $expected_depth}]
        } else {
            set good [expr {[llength $edges] == 1 && $edges < $expected_depth}]
        }
        if {!$good} {
            lappend wrong "[$register getName] after {$edges}"
        }
        dict set stages [lindex $edges 0] [group_of $register] 1
    }
    puts "bank bound: $name reaches [dict size $depths] registers, [dict size $leads] of them on a way to an operand register"
    for {set edge 1} {$edge <= $expected_depth} {incr edge} {
        if {[dict exists $stages $edge]} {
            puts "    edge $edge: [join [lsort [dict keys [dict get $stages $edge]]] {, }]"
        }
    }
    item [expr {$operands > 0 && ![llength $wrong]}] $name \
        [string trim "$operands operand register bits, [llength $wrong] reached after other than $expected_depth edges [lrange $wrong 0 4]"]
}

finish
