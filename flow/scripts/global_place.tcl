# ==============================================================================
#  global_place.tcl  global placement against the reserved channels
# ==============================================================================
source flow/scripts/load.tcl

read_stage $build_dir/2_5_pdn.odb
set_layer_parasitics
set_signal_layers

set ::clock_tree_built 0
read_constraints

# Wire length alone drives it (no timing or routability mode); repair follows.
global_placement -density $flow_place_density

write_db $build_dir/3_1_global_place.odb
