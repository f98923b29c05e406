# ==============================================================================
#  global_place.tcl  global placement against the reserved channels
# ==============================================================================
source flow/scripts/load.tcl

read_stage $build_dir/2_5_pdn.odb
set_layer_parasitics
set_signal_layers

set ::clock_tree_built 0
read_constraints

# Timing-driven: with wire length alone, the lane multipliers and the
# address unit's Lagrange products missed setup by 1.16 ns at global route.
global_placement -density $flow_place_density -timing_driven

write_db $build_dir/3_1_global_place.odb
