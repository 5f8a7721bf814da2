# Engine layout settings of the 48-state derivative, releases 3.0 and 3.1, read over the grade's
# settings

source flow/ekf_engine/settings_1ghz.tcl
set build build/ekf_engine_n48
if {[info exists ::env(ENGINE_BUILD)]} {
    set build $::env(ENGINE_BUILD)
}
set sdc_file constraints/ekf_engine_n48.sdc
set tile_lef $build/ekf_tile.lef
set tile_lib $build/ekf_tile_ss.lib

# blocks
set sram_master fakeram7_128x64
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
set sram_height 21.6

# floorplan
# The outline is fixed for the chip's plan: the full engine's width and 955 rows, 257.85 um, with
# a core of 947 rows. The tile rows keep their margins, so the spine between them is 101.25 um.
set die_height 257.850
set core_height [format %.3f [expr {$die_height - 2 * $core_margin}]]
set north_tile_y [format %.3f [expr {$die_height - $tile_margin - $tile_height}]]
set spine_top $north_tile_y

# The SRAM row sits in the middle of the spine on the 2.16 um grid as before: 118.8 um. The logic
# bands are 40.5 um below the row and 39.15 um above it, 8.25 um taller in all than 2.0's, since
# the row gives up 20.4 um and the spine 12.15 um.
set sram_y [snap [expr {$spine_bottom + ($spine_top - $spine_bottom - $sram_height) / 2}] 2.16]

# power grid
# No M6 strap over the SRAMs. Over a macro M6 is the only level layer, and the wires between the
# west banks and tiles and the centre cross the SRAM row on it; with 2.0's grid the first global
# route was 15 tracks over at the corners of the third west pair (n48-route-01).
set clear_over_srams {M6}

# placement
# Spare cells: 2.0's 60 groups along both logic bands, and groups at the SRAM row's mid-height,
# three in the centre region between the SRAM pairs and one at each end, so that the logic there,
# the covariance port and result logic among it, and the front end's registers in the west-end
# fence have a group within 20 um, which the spare check asks of every unit's registers.
set spare_places [band_spare_places]
set sram_middle [expr {$sram_y + $sram_height / 2}]
set centre_west [expr {$west_pair_x + 2 * $pair_pitch + $pair_width + $sram_halo}]
set centre_east [expr {$east_pair_x - $sram_halo}]
foreach share {0.2 0.5 0.8} {
    lappend spare_places [list [expr {$centre_west + $share * ($centre_east - $centre_west) - 2.0}] $sram_middle]
}
lappend spare_places [list [expr {$east_pair_x + 2 * $pair_pitch + $pair_width + $sram_halo + 2.0}] $sram_middle]
lappend spare_places [list [expr {$core_margin + 1.0}] $sram_middle]
set spare_unit_distance 20.0

# Rows within 6 um of the SRAM corners that face the centre region and the pin channels are held
# to half density (sram_corners.tcl), as in 2.2, where it took the route after the repair from 45
# gcell edges over their shares to 16 (r22-route-01, r22-route-02). Here the route after the
# repair left no edge over (n48-flow-04).
set sram_corner_reach 6.0
set sram_corner_density 0.5

# clock
# The routed top's trim of the tile clock pins aims 10 ps later than the middle of the eight pins.
# Across both levels at SS (flat timing of signoff-n48-02) a tile's registers reached from 116.7
# to 158.7 ps after its clock pin, 42 ps, and the top's from 374.9 to 424.3 ps. With the pins on
# the top's register mean less the tiles' insertion, each tile's earliest register stood 12 ps
# ahead of the top's earliest, and the spread with the 5% derates came to 100.8 ps. Pins about
# 10 ps later put each tile's range inside the top's. The tree stage keeps its target, so that the
# placement and global route stay as they were; a later target there overflowed one gcell edge at
# the north mouth of the third west pair's pin channel.
set tile_clock_offset 10

# routing
# Global routing holds back a fifth of the upright layers, which the spine uses to 29% at most,
# and less of M4, which carries no cell pin here. At 2.0's shares one or two gcell edges at the
# corners of the third west pair stayed over (n48-route-01).
set upright_adjustment 0.20
set level_adjustments {M2 0.10 M4 0.08 M6 0.10}
