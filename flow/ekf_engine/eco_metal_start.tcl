# Engine metal-only ECO: the netlist of the start layout

source flow/ekf_engine/settings.tcl
source flow/common.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_cell_lefs
read_lef $sram_lef
read_lef $tile_lef
read_def $build/start.def
write_verilog $build/start.v
puts "eco: wrote $build/start.v"
