# Tile well taps

load_stage 2_pins

# Taps at both row ends and every tap_distance along the rows, in a checkerboard, so that every cell
# lies within the kit's 30 um of a tap on both wells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 3_taps
