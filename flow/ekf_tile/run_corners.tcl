# Tile layout stages at named corners

source flow/ekf_tile/settings.tcl
source flow/common.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_cell_lefs

# Read the libraries of each corner that make names (ss, tt, ff), the first one for setup. A view
# of the tile is written in a session with its own corner alone, so that no arc takes another
# corner's delays.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    read_cell_libraries [string toupper $corner] -corner $corner
}
puts "corners: $corners"

# Load a stage's database with its constraints, unless the session already holds the design.
# Behind the clock tree the SDC counts the port budgets from the registers' mean clock arrival.
proc load_stage {stage} {
    global build sdc_file platform dont_use
    if {[ord::get_db_block] ne "NULL"} {
        return
    }
    puts "load: $build/$stage.odb"
    read_db $build/$stage.odb
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use
}

# Save a stage's database, and its DEF where later tools read it.
proc save_stage {stage {def 0}} {
    global build
    write_db $build/$stage.odb
    if {$def} {
        write_def $build/$stage.def
    }
    puts "saved: $build/$stage.odb"
}

# run the stages named by make, in order
foreach stage $::env(STAGES) {
    puts "stage: $stage"
    source flow/ekf_tile/$stage.tcl
}
