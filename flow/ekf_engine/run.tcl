# Engine layout stages

source flow/ekf_engine/settings.tcl
source flow/ekf_engine/setup.tcl

# run the stages named by make, in order
foreach stage $::env(STAGES) {
    puts "stage: $stage"
    source flow/ekf_engine/$stage.tcl
}
