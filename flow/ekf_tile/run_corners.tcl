# Tile layout stages at named corners

source flow/ekf_tile/settings.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Read the libraries of each corner that make names (ss, tt, ff), the first one for setup. A view
# of the tile is written in a session with its own corner alone, so that no arc takes another
# corner's delays.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    set process [string toupper $corner]
    set lib_dir $platform/lib/NLDM
    foreach vt $vt_flavours {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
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

# Print the worst setup and hold slack, and the total negative slack, at each corner.
proc report_corners {label} {
    foreach corner $::corners {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        set tns [sta::total_negative_slack -max -corner $corner]
        puts [format "%s: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $corner $setup $tns $hold]
    }
}

# Count the violations in a report of the detailed router.
proc count_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# run the stages named by make, in order
foreach stage $::env(STAGES) {
    puts "stage: $stage"
    source flow/ekf_tile/$stage.tcl
}
