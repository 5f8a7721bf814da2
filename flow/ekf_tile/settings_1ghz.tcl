# Tile layout settings of the 1.0 GHz grade (release 2.0), read over release 1.0's

set build build/ekf_tile_1ghz
set sdc_file constraints/ekf_tile_1ghz.sdc

# SLVT joins LVT and RVT, but only the SLVT swap stages may use it.
source flow/grade.tcl
set vt_flavours {LVT RVT SLVT}
lappend dont_use {*}$slvt_cells

# Spare cells (review finding R-08): 20 groups of 12 cells, about 1% of the tile's 24,000, on a
# grid of four columns and five rows over the core, so that each quadrant holds four whole groups.
set spare_places {}
foreach row {0 1 2 3 4} {
    foreach column {0 1 2 3} {
        lappend spare_places [list [expr {$core_margin + ($column + 0.5) * $core_side / 4.0}] \
            [expr {$core_margin + ($row + 0.5) * $core_side / 5.0}]]
    }
}
