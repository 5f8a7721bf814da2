# Tile scan chain stitching

load_stage 6_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Order the scan flops along a serpentine of horizontal bands from the south edge northwards,
# alternating direction band by band, so that each link is short.
set band [expr {round($scan_band_height * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [expr {($row % 2) ? -[$box xMin] : [$box xMin]}]
    lappend flops [list $row $x $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Split the order into two chains of equal length: chain 0 holds the southern half.
set count [llength $flops]
set half [expr {($count + 1) / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# Return the net on an output pin, made anew if the pin has none.
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Link each chain: scan_in to the first SI, each QN to the next SI, and the last QN to scan_out
# through a buffer that takes the place of the RTL's constant driver.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set replaced {}
foreach chain $chains index {0 1} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach entry $chain {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN]]
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend replaced [$iterm getInst]
            $iterm disconnect
        }
    }
    set last [lindex $chain end 2]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $index holds [llength $chain] flops"
}

# Remove the RTL's constant drivers of scan_out, and tie cells that are left without a load.
foreach inst $replaced {
    puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            puts "scan stitch: removed [$inst getName], which drove nothing"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}

# Check that every scan flop hangs on a chain.
set open 0
foreach entry $flops {
    if {[[[lindex $entry 2] findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open || $count < 2} {
    error "scan stitch: $open of $count scan flops are on no chain"
}

save_stage 7_scan_stitch
