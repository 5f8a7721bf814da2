# Tile layout session setup

source flow/common.tcl

# technology, cells and the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_cell_lefs
read_cell_libraries SS

# Load a stage's database with its constraints, unless the session already holds the design.
proc load_stage {stage} {
    global build sdc_file platform dont_use
    if {[ord::get_db_block] ne "NULL"} {
        return
    }
    puts "load: $build/$stage.odb"
    read_db $build/$stage.odb
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_dont_use $dont_use
}

# Save a stage's database, and its DEF where later tools read it. Once the grid exists, connect the
# supply pins of the cells added since (scan flops, repair buffers) before saving.
proc save_stage {stage {def 0}} {
    global build
    if {[llength [[ord::get_db_block] getGlobalConnects]]} {
        global_connect
    }
    write_db $build/$stage.odb
    if {$def} {
        write_def $build/$stage.def
    }
    puts "saved: $build/$stage.odb"
}
