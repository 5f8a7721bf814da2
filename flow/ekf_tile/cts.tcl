# Tile clock tree

load_stage 8_detail_place

# Put a buffer behind each input port that reaches logic other than registers and repeaters
# (wb_grant meets the reset gate of its register), since sign-off wants one at every switching
# port. The buffers are kept from later repair, which would remove them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
            -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered]
        set_dont_touch $buffer
        puts "port buffer: [$bterm getName]"
    }
}
detailed_placement

# Build the tree from LVT BUFx12 on M5's wire values, since the platform's clock estimate (51 ohm/um
# against M5's 19) makes it deeper and later. The tool include adds the router's own options in
# TREE_OPTIONS, among them the bound on skew: sign-off holds the registers on port paths within
# 30 ps of the mean arrival.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_options {}
if {[info exists ::env(TREE_OPTIONS)]} {
    set tree_options $::env(TREE_OPTIONS)
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers {*}$tree_options
report_cts

# Count the port budgets from the tree's mean arrival from now on.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "tree"

# Repair setup at the slow corner and hold at both. The hold margin covers the few ps that a block
# loses when the top is timed flat.
set hold_margin 10
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supplies of the tree's buffers and the repair cells.
global_connect

# the repaired tree
estimate_parasitics -placement
report_corners "clock tree"
report_clock_skew
report_clock_latency
foreach corner $corners {
    puts [format "insertion delay: %s mean %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

save_stage 9_cts
