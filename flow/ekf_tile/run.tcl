# Tile layout stages

source flow/ekf_tile/settings.tcl
source flow/ekf_tile/setup.tcl

# run the stages named by make, in order
foreach stage $::env(STAGES) {
    puts "stage: $stage"
    source flow/ekf_tile/$stage.tcl
}
