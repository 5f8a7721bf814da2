# Tile layout settings

set design ekf_tile
set build build/ekf_tile
set sdc_file constraints/ekf_tile.sdc
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries: the slow corner, LVT and RVT as in synthesis
set vt_flavours {LVT RVT}
set dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
# The outline is fixed from the first synthesis of the tile at LANES = 2 (run tile-syn-01): 19,991
# cells of 3,012.1 um2, 4,728 of them flops. The scan swap adds 0.0729 um2 a flop (344.7 um2) and the
# taps about 950 x 0.0292 um2 (27.8 um2), 3,384.6 um2 in all. At 62% of the core that asks for
# 5,459 um2, a square of 73.9 um, rounded up to 274 rows of 0.27 um: 73.98 um.
set site asap7sc7p5t
set core_side 73.98
set core_margin 1.08
set target_utilization 0.62

# pins
set pin_layer M5
set pin_pitch 0.096
set pin_group_gap 1.0
set pin_size {0.024 0.192}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4

# placement
set place_density 0.72
set min_routing_layer M2
set max_routing_layer M6
set scan_band_height 2.7

# A faster grade of the design reads its own settings over these, from the file that make names.
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
