# Tile abstract

set ::clock_tree_built 1
load_stage 12_finish

# Block each layer that the tile uses over its whole outline, so that the top routes over it on
# M7 alone.
write_abstract_lef -bloat_occupied_layers $build/views/ekf_tile.lef
puts "abstract: $build/views/ekf_tile.lef"
