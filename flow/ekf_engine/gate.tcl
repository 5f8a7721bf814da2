# Engine gate after global placement

# The tile's checks, on the engine's stitched global placement with its spare cells, unless
# GATE_DB names another database.
if {![info exists ::env(GATE_DB)]} {
    set ::env(GATE_DB) $build/8_scan_stitch.odb
}
source flow/ekf_tile/gate.tcl
