# Tile power grid

load_stage 3_taps

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows, straps on M5 and M6 over them, and the supply pins on the M6
# straps, where the top's M7 straps drop onto the tile.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 1.2
add_pdn_stripe -grid tile_grid -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset 1.2

# vias between the layers of the grid
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}
pdngen

save_stage 4_power
