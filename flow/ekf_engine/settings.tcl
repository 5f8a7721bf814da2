# Engine layout settings

set design ekf_engine
set build build/ekf_engine
# make passes its own folder
if {[info exists ::env(ENGINE_BUILD)]} {
    set build $::env(ENGINE_BUILD)
}
set sdc_file constraints/ekf_engine.sdc
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries: the slow corner, LVT and RVT as in synthesis
set vt_flavours {LVT RVT}
set dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# block views: the tile's come from its placed database, the SRAM's from the kit
set tile_lef $build/ekf_tile.lef
set tile_lib $build/ekf_tile_ss.lib
set sram_master fakeram_256x64
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib

# Round a length to the nearest, or the next larger, whole number of grid steps.
proc snap {length step} {
    format %.3f [expr {round($length / double($step)) * $step}]
}
proc snap_up {length step} {
    format %.3f [expr {ceil($length / double($step) - 1e-6) * $step}]
}

# floorplan
# Grids of the kit: rows of 0.27 um on sites of 0.054 um, M4 and M5 tracks every 0.048 um.
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set track_pitch 0.048

# Block outlines as their LEFs give them. The floorplan stage stops if a LEF differs.
set tile_width 76.14
set tile_height 76.14
set sram_width 16.72
set sram_height 42.0

# Four rows lie between the die and the core, as in the tile, and eight between the die and the
# north and south edges of the tiles (2.16 um, a whole number of M5 tracks).
set core_margin 1.08
set tile_margin 2.16

# Tile columns repeat every tile width plus an 8 um channel, rounded to whole M5 tracks so that
# every tile's pins land on the top's tracks: 76.14 + 8 = 84.14, 1753 tracks = 84.144 um, which
# leaves channels of 8.004 um.
set tile_pitch [snap [expr {$tile_width + 8.0}] $track_pitch]
set channel [format %.3f [expr {$tile_pitch - $tile_width}]]

# The spine must be about 113 um tall. Every wire between the west banks and tiles and the centre
# crosses it on M2, M4 and M6, and over the SRAM row on M6 alone: at 93 um about 3,000 nets met
# about 2,700 tracks at the third west pair, and detailed routing could not finish there (runs
# top-route-02 and top-route-03). The die grows to 360 x 270 um to stay at 4:3, and the extra width
# goes to the ends beside the outer tiles (15.696 um, 327 M5 tracks), where the spine widens the
# centre region between the SRAM pairs from 49 to 76 um.
set tile_end_margin 15.696

# Width: two end margins, four tiles and three channels, 31.392 + 304.56 + 24.012 = 359.964 um,
# widened to a core of whole sites, 6626 x 0.054 = 357.804 um, so the die is 359.964 um wide.
set core_width [format %.3f [expr {ceil((2 * $tile_end_margin + 4 * $tile_width + 3 * $channel \
    - 2 * $core_margin) / $site_width - 1e-6) * $site_width}]]
set die_width [format %.3f [expr {$core_width + 2 * $core_margin}]]

# Height: three quarters of the width, 269.97 um, rounded to whole rows in the core,
# 992 x 0.27 = 267.84 um, so the die is 270.0 um tall (4:3 within 0.02%).
set core_height [snap [expr {0.75 * $die_width - 2 * $core_margin}] $row_height]
set die_height [format %.3f [expr {$core_height + 2 * $core_margin}]]

# Rows of tiles: the south row from the tile margin up to 78.30 um, the north row from 191.70 um
# to the tile margin below the top edge. The spine between them is 113.4 um tall.
set south_tile_y $tile_margin
set north_tile_y [format %.3f [expr {$die_height - $tile_margin - $tile_height}]]
set spine_bottom [format %.3f [expr {$south_tile_y + $tile_height}]]
set spine_top $north_tile_y
set tile_x [lmap column {0 1 2 3} { format %.3f [expr {$tile_end_margin + $column * $tile_pitch}] }]
set north_tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set south_tiles {u_tile4 u_tile5 u_tile6 u_tile7}

# Keep one row clear around each tile, so that its pins stay open to the spine's wires.
set tile_halo 1.08

# The SRAM row sits in the middle of the spine, (113.4 - 42) / 2 = 35.7 um above its floor. Its
# lower edge is rounded to 2.16 um, a whole number of both rows and M4 tracks, so that the SRAM pins
# land on M4 tracks: 114.48 um. The logic bands are then 36.18 um below and 35.22 um above the row,
# against the plan's 23 um, for the horizontal tracks that the crossing wires need.
set sram_y [snap [expr {$spine_bottom + ($spine_top - $spine_bottom - $sram_height) / 2}] 2.16]

# A facing pair is a west SRAM mirrored (MY, pins east) and an east SRAM upright (R0, pins west)
# with the 8 um pin channel for the bank logic between them: 16.72 + 8 + 16.72 = 41.44 um.
# Neighbouring pairs stand back to back, two SRAM halos apart, and pairs repeat every
# 41.44 + 2.16 = 43.6 um, rounded to whole M5 tracks: 43.632 um. A pin channel's rows are held
# to half full, which leaves room for the 278 SRAM pins to get out on M5 and lowers the current
# on its short rails: the trial global route then left no gcell edge short (run top-place-06).
set pin_channel 8.0
set pin_channel_density 0.5
set sram_halo 1.08
set pair_width [expr {2 * $sram_width + $pin_channel}]
set pair_pitch [snap_up [expr {$pair_width + 2 * $sram_halo}] $track_pitch]

# Three pairs stand on each side of the centre region. The west pair starts 12 um inside the core,
# which leaves room for the front end beside the meas_ pins: x = 13.104 um on the track grid. The
# east pairs mirror the west ones about the die centre (x = 218.160, 261.792 and 305.424 um), so
# the crossbar and factor unit get the 76.35 um between 141.808 and 218.160 um.
set end_gap 12.0
set west_pair_x [snap [expr {$core_margin + $end_gap}] $track_pitch]
set east_pair_x [snap [expr {$die_width - $west_pair_x - $pair_width - 2 * $pair_pitch}] $track_pitch]
set sram_pairs {
    {u_hbank0 u_hbank1} {u_pbank0 u_pbank1} {u_pbank2 u_pbank3}
    {u_pbank4 u_pbank5} {u_pbank6 u_pbank7} {u_dbank0 u_dbank1}
}

# The front end's port registers stay at the west end of the spine, beside the meas_ pins and the
# H/K banks that it writes, so that the 555 ps of the measurement stream's budget spent outside
# is not spent again on a wire across the spine. R and y (512 registers) feed the factor unit and
# the broadcast in the centre, so they stay free. Held at the west end as well, they took 512
# more wires across the west half, and the trial global route overflowed, as it did with the
# result stream's registers held at the east end (run top-place-02). The region is a fence that no other cell
# enters, so it takes only the end gap beside the pins, from the core edge to the first SRAM's
# keep-out: 13.104 - 1.08 - 1.08 = 10.944 um wide, over the spine's height.
set west_end_width [format %.3f [expr {$west_pair_x - $sram_halo - $core_margin}]]
set west_end_registers {u_frontend.*}
set west_end_free {u_frontend.cfg_r_q* u_frontend.y_q*}

# pins
# Ports on the north and south edges use M5, those on the west and east edges M4. Pins in a
# channel stand three tracks apart: 48 of them take 6.9 um of the 8 um channel.
set vertical_pin_layer M5
set horizontal_pin_layer M4
set vertical_pin_size {0.024 0.192}
set horizontal_pin_size {0.192 0.024}
set channel_pin_pitch 0.144

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# Rails on M1 and M2 and straps on M5 and M6 in the spine, M7 straps over the tiles' M6 supply
# pins, and M8 and M9 straps that carry the supply down from the pins on M9. The spine's rails
# need an M5 strap of each net every 2.7 um: at the tile's 5.4 um its own cells dropped 5.7%.
# With M5 straps of 0.216 um and M6 straps every 5.4 um they drop 1.7% to 2.2%, and the trial
# global route leaves no gcell edge short once the pin channels are held to half full; M6 straps
# every 10.8 um gave 2.9% and 3.0% (runs top-place-01 to top-place-06). M7, M8 and M9 also
# carry the tiles' current and stand twice as close as in the tile.
set rail_width 0.018
set strap_m5_width 0.216
set strap_m5_pitch 2.7
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_pitch 5.4
set strap_m8_width 1.6
set strap_m8_pitch 10.8
set strap_m9_width 1.6
set strap_m9_pitch 10.8

# Space the via cuts from M6 to M7 and from M8 to M9, which the stock via arrays set too close for
# the kit's rules.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the
# grid can be analysed.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7
set scan_band_height 2.7
set scan_chains 16

# routing
# The clock's trunk nets keep to M5 and above, whose wire values the tree is built with.
set clock_min_layer M5

# Share of each layer that global routing holds back for the detailed router: a quarter of the
# upright layers, and a tenth of the level ones, which every wire across the spine takes.
set upright_adjustment 0.25
set level_adjustments {M2 0.10 M4 0.10 M6 0.10}

# A faster grade of the design reads its own settings over these, from the file that make names.
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
