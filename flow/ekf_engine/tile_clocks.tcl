# Tile clock pins of the 1.0 GHz grade

# Bring every tile's clock pin to one arrival at the first corner (review finding R-09): the later of
# the latest pin as the tree left it and the time that puts the tiles' registers on the mean of the
# top's. A tile ahead of that gets buffers at its clock pin, one at a time, each the cell of the list
# that lands nearest the target without passing it by more than the tolerance (ps). The steps of
# one cell (20 to 45 ps) are too coarse for the 15 ps that the pins may spread, so cells of both
# flavours and several sizes are tried.
set tile_delay_cells {
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
    HB1xp67_ASAP7_75t_R
}
proc balance_tile_clocks {tiles tolerance} {
    global tile_delay_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corner [lindex $::corners 0]
    set registers [register_arrivals [::clock_arrival::sinks clk] $corner]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

    set latest 0
    set inside 0
    foreach tile $tiles {
        set pin [get_pins $tile/clk]
        set latest [expr {max($latest, [clock_arrival $pin $corner])}]
        set inside [expr {$inside + [tile_insertion $corner [get_property $pin slew_max]] / [llength $tiles]}]
    }
    set target [expr {max($latest, $mean - $inside)}]
    puts [format "tile clocks: %s target %.1f ps at the pins, latest pin %.1f ps, register mean %.1f ps, tile insertion %.1f ps" \
        $corner $target $latest $mean $inside]

    foreach tile $tiles {
        set clock_pin [[$block findInst $tile] findITerm clk]
        lassign [$clock_pin getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set arrival [clock_arrival [get_pins $tile/clk] $corner]
        set added {}
        while {$target - $arrival > $tolerance && [llength $added] < 6} {
            set best ""
            set best_arrival $arrival
            foreach cell $tile_delay_cells {
                set before [$clock_pin getNet]
                set index [llength $added]
                insert_buffer -buffer_cell $cell -load_pins $tile/clk -location $location \
                    -buffer_name ${tile}_clock_delay_$index -net_name ${tile}_clock_delayed_$index
                set after [$clock_pin getNet]
                estimate_parasitics -placement
                set trial [clock_arrival [get_pins $tile/clk] $corner]
                foreach iterm [$after getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set buffer [$iterm getInst]
                    }
                }
                $clock_pin disconnect
                $clock_pin connect $before
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $after
                if {$trial <= $target + $tolerance && abs($target - $trial) < abs($target - $best_arrival)} {
                    set best $cell
                    set best_arrival $trial
                }
            }
            if {$best eq ""} {
                break
            }
            set index [llength $added]
            set buffer [insert_buffer -buffer_cell $best -load_pins $tile/clk -location $location \
                -buffer_name ${tile}_clock_delay_$index -net_name ${tile}_clock_delayed_$index]
            set_dont_touch $buffer
            lappend added $best
            estimate_parasitics -placement
            set arrival [clock_arrival [get_pins $tile/clk] $corner]
        }
        puts [format "tile clocks: %s pin %.1f ps (%+.1f from the target) after %d buffers %s" \
            $tile $arrival [expr {$arrival - $target}] [llength $added] $added]
    }
    estimate_parasitics -placement
}
