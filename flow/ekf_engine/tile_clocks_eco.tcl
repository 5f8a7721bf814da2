# Engine tile clock pins trimmed on the routed wires

set ::clock_tree_built 1
load_stage 12_detail_route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Resize the tiles' delay buffers within an incremental global route, with the route stage's layers
# and the share of each layer held back.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $upright_adjustment
dict for {layer adjustment} $level_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
set places [cell_places]
set pins [net_pins]

# Each tile's last delay buffer takes the cell of the list that brings its pin nearest the middle
# of the eight, and a tile without one gets one where that brings it nearer. The routed wires'
# extraction stands for the changed nets, whose pins only change their load; a new buffer's short
# net is taken without wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [lindex $corners 0]
set arrivals [lmap tile [concat $north_tiles $south_tiles] { clock_arrival [get_pins $tile/clk] $corner }]
set sorted [lsort -real $arrivals]
# A level's settings may put the target later than the middle by tile_clock_offset (ps).
if {![info exists tile_clock_offset]} {
    set tile_clock_offset 0
}
set target [expr {([lindex $sorted 3] + [lindex $sorted 4]) / 2.0 + $tile_clock_offset}]
set unwired {}
puts [format "tile clocks: %s pins from %.1f to %.1f ps, target %.1f ps" $corner \
    [lindex $sorted 0] [lindex $sorted end] $target]
foreach tile [concat $north_tiles $south_tiles] {
    set clock_pin [[$block findInst $tile] findITerm clk]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set arrival [clock_arrival [get_pins $tile/clk] $corner]
    if {$driver ne "" && [string match ${tile}_clock_delay_* [$driver getName]]} {
        set best [$driver getMaster]
        set best_arrival $arrival
        unset_dont_touch [get_cells [$driver getName]]
        foreach cell $tile_delay_cells {
            set master [[ord::get_db] findMaster $cell]
            $driver swapMaster $master
            set trial [clock_arrival [get_pins $tile/clk] $corner]
            if {abs($trial - $target) < abs($best_arrival - $target)} {
                set best $master
                set best_arrival $trial
            }
        }
        $driver swapMaster $best
        set_dont_touch [get_cells [$driver getName]]
        set action "[$driver getName] is [$best getName]"
    } else {
        lassign [$clock_pin getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set best ""
        set best_arrival $arrival
        foreach cell $tile_delay_cells {
            set before [$clock_pin getNet]
            insert_buffer -buffer_cell $cell -load_pins $tile/clk -location $location \
                -buffer_name ${tile}_clock_delay_0 -net_name ${tile}_clock_delayed_0
            set trial [clock_arrival [get_pins $tile/clk] $corner]
            set after [$clock_pin getNet]
            foreach iterm [$after getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            $clock_pin disconnect
            $clock_pin connect $before
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $after
            if {abs($trial - $target) < abs($best_arrival - $target)} {
                set best $cell
                set best_arrival $trial
            }
        }
        if {$best ne ""} {
            set buffer [insert_buffer -buffer_cell $best -load_pins $tile/clk -location $location \
                -buffer_name ${tile}_clock_delay_0 -net_name ${tile}_clock_delayed_0]
            set_dont_touch $buffer
            set action "${tile}_clock_delay_0 added as $best"
        } else {
            set action "no delay buffer, none brings it nearer"
            lappend unwired [$clock_pin getNet]
        }
    }
    puts [format "tile clocks: %s pin %.1f ps, now %.1f ps (%+.1f from the target), %s" \
        $tile $arrival $best_arrival [expr {$best_arrival - $target}] $action]
}

# Legalize the resized buffers while every other cell stays, and route their nets again.
set locked [lock_unchanged_cells $places]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [changed_cells $places] added resized moved removed
set rerouted [unroute_changed_nets $pins [concat $added $resized $moved]]

# A trial buffer taken out again leaves its tile's clock net with the same pins but without its
# wires, so route those nets again too.
foreach net $unwired {
    if {[$net getWire] eq "NULL"} {
        incr rerouted
    }
}
global_route -end_incremental
global_connect
puts [format "tile clocks: %d cells resized, %d moved, %d nets to route again" \
    [llength $resized] [llength $moved] $rerouted]
if {$rerouted > 0} {
    detailed_route -output_drc $build/tile_clocks_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    puts "tile clocks: [count_violations $build/tile_clocks_drc.rpt] routing violations"
}
set ::layout_changed 1
save_stage 12_tile_clocks

# the pins on the new extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_levels "tile clocks"
