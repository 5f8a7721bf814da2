# Engine metal-only ECO session setup

# The ECO's sessions read DEFs alone, with the technology, the cells and the blocks' abstracts.
source flow/ekf_engine/settings.tcl
source flow/common.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_cell_lefs
read_lef $sram_lef
read_lef $tile_lef
