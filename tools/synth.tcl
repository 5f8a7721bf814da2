# gatesyn synthesis script

# Read the words. The RTL files come last, in dependency order with the package first.
set top ""
set out ""
set sdc ""
set threads 1
set effort medium
set blackboxes {}
set macro_libs {}
set macro_lefs {}
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -top       { set top [lindex $argv [incr i]] }
        -out       { set out [lindex $argv [incr i]] }
        -sdc       { set sdc [lindex $argv [incr i]] }
        -threads   { set threads [lindex $argv [incr i]] }
        -effort    { set effort [lindex $argv [incr i]] }
        -blackbox  { lappend blackboxes [lindex $argv [incr i]] }
        -macro_lib { lappend macro_libs [lindex $argv [incr i]] }
        -macro_lef { lappend macro_lefs [lindex $argv [incr i]] }
        default    { lappend sources $word }
    }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $sources]} {
    puts "synth.tcl: give -top, -out, -sdc and the RTL files"
    exit 2
}
file mkdir $out
set_thread_count $threads
puts "synth: $top from [llength $sources] files, $threads threads, into $out"

# slow corner libraries, LVT first so that it gives the units and the flops
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $macro_libs {
    read_liberty $lib
}

# cell views, for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $macro_lefs {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# Bar DFFHQx4, which has no scan twin, and the other flops that the scan swap can't convert.
# The thin xp and x1p cells crowd the lower layers, and scan flops come only with the swap.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL and hard blocks
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
link_design $top

# Keep every instantiated clock gate, including those that are always enabled.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Build against a late derate 5% above the layout's, which leaves room for what placement loses.
set_timing_derate -late 1.10

# Add 150 ps of setup margin for synthesis alone. It sizes only to its own estimate, so without the
# margin the divider's recurrence and the FMA's first stage came out 180 ps short once placed.
set_clock_uncertainty -setup 183 [get_clocks clk]

# The port budgets count from the mean clock arrival at the registers, as sign-off reads them once
# the tree is built. A zero latency makes synthesis count them so too, where it would otherwise count
# outputs from the clock's source and charge them the depth of its estimated tree.
set_clock_latency 0 [get_clocks clk]

# build
synthesize -effort $effort -stages $out/stages
write_netlist $out/synth.v

# reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_ends.txt
report_checks -path_count 3 > $out/synth_paths.txt
report_results
