# Engine metal-only ECO: the netlist of the start layout

source flow/ekf_engine/eco_metal_setup.tcl
read_def $build/start.def
write_verilog $build/start.v
puts "eco: wrote $build/start.v"
