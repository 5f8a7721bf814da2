# Engine scan chain stitching

load_stage 7_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each top chain k runs from scan_in[k] through chain k mod 2 of tile k div 2, whose scan_out feeds
# a segment of top flops that ends on scan_out[k]. The tile keeps the scan input that the RTL gives
# it, so its inputs stay as synthesized, and the chain leaves the top from a flop of its own. Tiles 0
# to 3 stand in the north row and 4 to 7 in the south row, so the northern half of the top's flops
# takes chains 0 to 7 and the southern half chains 8 to 15. Each half is cut from west to east into
# eight segments of equal length, so that a segment lies below or above its tile.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [$box xMin] [$box yMin] $inst]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set south_half [lrange $flops 0 [expr {$count / 2 - 1}]]
set north_half [lrange $flops [expr {$count / 2}] end]
set per_half [expr {$scan_chains / 2}]

# Cut a half into segments by x, and order each segment along a serpentine of horizontal bands
# that starts at the tile's edge: southwards in the north half, northwards in the south half.
proc cut_segments {half parts direction} {
    global scan_band_height dbu
    set band [expr {round($scan_band_height * $dbu)}]
    set half [lsort -integer -index 0 $half]
    set size [llength $half]
    set segments {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $size / $parts}]
        set last [expr {($part + 1) * $size / $parts - 1}]
        set keyed {}
        foreach entry [lrange $half $first $last] {
            lassign $entry x y inst
            set row [expr {$direction * ($y / $band)}]
            lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $inst]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        lappend segments [lmap entry $keyed { lindex $entry 2 }]
    }
    return $segments
}
set segments [concat [cut_segments $north_half $per_half 1] [cut_segments $south_half $per_half -1]]

# Return the net on an output pin, made anew if the pin has none.
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Link each chain. The tile's scan output feeds the first flop, and a buffer takes the last flop's
# QN to scan_out[k], in place of the RTL's constant driver.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set replaced {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tile [$block findInst "u_tile[expr {$chain / 2}]"]
    set tile_out [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set segment [lreverse [lindex $segments $chain]]

    set previous [output_net $tile_out]
    foreach inst $segment {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN]]
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend replaced [$iterm getInst]
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $segment end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain enters tile [$tile getName] chain [expr {$chain % 2}], then holds [llength $segment] top flops"
}

# Remove the RTL's constant drivers of scan_out, and then every tie or buffer left without a load.
foreach inst $replaced {
    odb::dbInst_destroy $inst
}
set removed [llength $replaced]
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set loaded 1
            }
        }
        if {!$loaded} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}
puts "scan stitch: $count top flops on $scan_chains chains, $removed constant drivers removed"

save_stage 8_scan_stitch
