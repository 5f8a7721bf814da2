# Engine layout settings of the 1.0 GHz grade (release 2.0), read over release 1.0's

set build build/ekf_engine_1ghz
set sdc_file constraints/ekf_engine_1ghz.sdc
set tile_lef $build/ekf_tile.lef
set tile_lib $build/ekf_tile_ss.lib

# SLVT joins LVT and RVT, but only the SLVT swap stages may use it.
source flow/grade.tcl
set vt_flavours {LVT RVT SLVT}
lappend dont_use {*}$slvt_cells

# The eight tile clock pins may spread by 15 ps at SS (review finding R-09), so each lands within
# 6 ps of the target.
source flow/ekf_engine/tile_clocks.tcl
set tile_clock_tolerance 6

# Spare cells (review finding R-08): 60 groups of 12 cells, about 1% of the top's 75,000, 30 along
# each logic band of the spine from the west-end fence to the east end, 11.5 um apart, alternating
# between the lower and upper third of the band. The outer groups stand beside the meas_ and res_
# pins, and the band below the north tiles passes the feet of the channels that the cov_ pins use.
proc band_spare_places {} {
    global spine_bottom spine_top tile_halo sram_y sram_height sram_halo
    set places {}
    foreach {low high} [list [expr {$spine_bottom + $tile_halo}] [expr {$sram_y - $sram_halo}] \
        [expr {$sram_y + $sram_height + $sram_halo}] [expr {$spine_top - $tile_halo}]] {
        for {set k 0} {$k < 30} {incr k} {
            set share [expr {$k % 2 ? 0.67 : 0.33}]
            lappend places [list [expr {14.0 + 11.5 * $k}] [expr {$low + $share * ($high - $low)}]]
        }
    }
    return $places
}
set spare_places [band_spare_places]
