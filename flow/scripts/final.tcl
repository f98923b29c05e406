# ==============================================================================
#  final.tcl  final database, DEF and extracted timing
# ==============================================================================
source flow/scripts/load.tcl
source flow/scripts/corner_parasitics.tcl

read_stage $build_dir/5_2_eco.odb
global_connect

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# ------------------------------------------------------------------------------
#  Extracted timing
# ------------------------------------------------------------------------------
set_layer_parasitics
set ::clock_tree_built 1
read_constraints
# The extraction is written out and read back, at each corner's spread.
# Used in place, on the first route, it read setup 2 ns better than
# sign-off did.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_corner_parasitics $build_dir/6_final.spef
report_stage_timing 6_final
