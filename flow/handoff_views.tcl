# Hand-off views of one level

source flow/handoff_load.tcl
load_stage $finish
set view $::env(HANDOFF_VIEW)
set generator "written by flow/handoff_views.tcl from $source_db"

# abstract
# Block each layer that the level uses over its whole outline, so that a parent routes over it only
# on the layers above.
if {$view eq "abstract"} {
    set file $out/$level.lef
    write_abstract_lef -bloat_occupied_layers $file
    replace_header $file "# $level abstract, $generator"
    puts "handoff: $file"
}

# timing model at one corner
# The session holds its own corner alone, and its constraints have no driving cells, since a model
# counts a port's driver into every arc.
if {$view eq "liberty"} {
    set corner [lindex $corners 0]
    set file $out/${level}_$corner.lib
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $file
    replace_header $file "/* $level timing model at $corner, $generator */"
    puts [format "handoff: %s, clock insertion %.1f ps" $file [mean_clock_arrival clk $corner]]
}

# netlist and parasitics
# Fillers of every flavour that the level reads and its taps carry no function and have no timing
# view, so they stay out of the netlist.
# The kit has one set of extraction rules, so the slow and fast corners get the same parasitics, as
# in sign-off.
if {$view eq "netlist"} {
    set removed [list $tap_cell]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match FILLER* [$master getName]]} {
                lappend removed [$master getName]
            }
        }
    }
    write_verilog -remove_cells $removed $out/$level.v
    puts "handoff: $out/$level.v"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    foreach corner {ss ff} {
        write_spef $out/${level}_$corner.spef
        puts "handoff: $out/${level}_$corner.spef"
    }
}
