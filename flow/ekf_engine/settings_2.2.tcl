# Engine layout settings of release 2.2, the grade's top with the port transfer mend, read over the
# grade's settings

source flow/ekf_engine/settings_1ghz.tcl
set build build/ekf_engine_2.2
if {[info exists ::env(ENGINE_BUILD)]} {
    set build $::env(ENGINE_BUILD)
}
set sdc_file constraints/ekf_engine_2.2.sdc
set tile_lef $build/ekf_tile.lef
set tile_lib $build/ekf_tile_ss.lib

# placement
# Rows within 6 um of the SRAM corners that face the centre region and the pin channels are held
# to half density (sram_corners.tcl). At 2.0's settings the global route left 45 gcell edges over
# their shares after the repair, most within a few um of such a corner, and 16 with it
# (r22-route-01, r22-route-02).
set sram_corner_reach 6.0
set sram_corner_density 0.5

# routing
# The derivative's shares (settings_n48.tcl): a fifth of the upright layers and 8% of M4 held back,
# in place of a quarter and a tenth. The route after the repair then left 8 edges one track over,
# all with free tracks, in place of 16 (r22-flow-02).
set upright_adjustment 0.20
set level_adjustments {M2 0.10 M4 0.08 M6 0.10}
