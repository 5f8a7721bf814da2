# Engine settings of release 2.1, the metal-only ECO, read over the grade's

# The ECO reads and writes its own folder, which holds copies of the grade tile's views.
source flow/ekf_engine/settings_1ghz.tcl
set build $::env(ENGINE_BUILD)
set tile_lef $build/ekf_tile.lef
set tile_lib $build/ekf_tile_ss.lib
