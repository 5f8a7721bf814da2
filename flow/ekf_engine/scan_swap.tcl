# Engine scan flop swap

load_stage 5_power

# Swap each flop for its scan twin by hand, as in the tile: the router has no scan commands and
# OpenROAD's scan_replace crashes on this kit. DFFHQNxN gives way to SDFHxN under the same name, on
# the same D, CLK and QN nets and in the same region, with SE on scan_en and SI open until the
# chains are stitched. The port units' reset synchronizers, found by their instance names, stay
# plain and out of the chains. Their first stage samples rst_n, which is asynchronous to clk, so a
# test can't predict what it captures, and a scan mux between the stages would take time from a
# metastable first stage. The core's synchronizers have an asynchronous reset, which no scan flop
# of the kit has, so they stay out too.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set gates 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([LR])$} $master -> size flavour]} {
        if {[string match ICG* $master]} {
            incr gates
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend kept "$name ($master)"
        }
        continue
    }
    if {[regexp {^u_reset_sync(_[a-z]+)?\.} $name]} {
        lappend kept "$name ($master)"
        continue
    }
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped flops swapped, $gates clock gates and [llength $kept] other sequential cells kept"
foreach entry $kept {
    puts "scan swap: kept $entry"
}

save_stage 6_scan_swap 1
