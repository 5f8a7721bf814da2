# Spare groups on a copy of a layout, and broken copies for the spare cell check

# Without SPARES_TEST_DEF, the grade's groups are added to release 1.0's placed top, which
# ENGINE_BUILD points at, and the result is written there as spares.def. With it, that DEF is read
# as it stands. Either way three broken copies are written into SPARES_TEST_OUT (by default the same
# folder): LEVEL_untied.def with one input off its tie, LEVEL_missing.def without group spare_00, and
# LEVEL_bare.def without the groups of one corner as well.
if {[info exists ::env(SPARES_TEST_DEF)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_def $::env(SPARES_TEST_DEF)
    set level [[ord::get_db_block] getName]
    set out [file dirname $::env(SPARES_TEST_DEF)]
} else {
    source flow/ekf_engine/settings.tcl
    source flow/ekf_engine/setup.tcl
    load_stage 9_detail_place
    set level ekf_engine
    set out $build

    # Take the places and procedures from the grade's settings, read over 1.0's. The session keeps
    # 1.0's design and constraints.
    source flow/ekf_engine/settings_1ghz.tcl
    add_spare_groups $spare_places
    detailed_placement
    check_placement -verbose
    global_connect
    write_def $out/spares.def
    puts "spares test: wrote $out/spares.def"
}
if {[info exists ::env(SPARES_TEST_OUT)]} {
    set out $::env(SPARES_TEST_OUT)
}
set block [ord::get_db_block]

# Lift the spare cells' and tie nets' protection from repair, which also bars these edits.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Take one input of a NAND2 off its tie net.
set input [[$block findInst spare_07_nand2_0] findITerm A]
set tie_net [$input getNet]
$input disconnect
write_def $out/${level}_untied.def
puts "spares test: wrote $out/${level}_untied.def without spare_07_nand2_0/A on [$tie_net getName]"
$input connect $tie_net

# Remove groups with their tie nets.
proc remove_groups {indices} {
    set block [ord::get_db_block]
    foreach index $indices {
        set prefix [format spare_%02d $index]
        foreach inst [$block getInsts] {
            if {[string match ${prefix}_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy [$block findNet ${prefix}_tie_lo]
    }
}

# Write a copy without the first group.
remove_groups 0
write_def $out/${level}_missing.def
puts "spares test: wrote $out/${level}_missing.def without spare_00"

# Write a copy that leaves one corner bare: the tile's south-west quadrant, or at the top the west
# end of the north band beside the measurement pins.
if {$level eq "ekf_tile"} {
    set bare {1 4 5}
} else {
    set bare {30 31 32 33}
}
remove_groups $bare
write_def $out/${level}_bare.def
puts "spares test: wrote $out/${level}_bare.def without spare_00 and [lmap index $bare { format spare_%02d $index }]"
