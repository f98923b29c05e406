# ==============================================================================
#  detail_place.tcl  legal placement and its timing
# ==============================================================================
source flow/scripts/load.tcl

read_stage $build_dir/3_2_repair.odb
set_layer_parasitics
set_signal_layers

set ::clock_tree_built 0
read_constraints

detailed_placement
optimize_mirroring

# Repair drops buffers on long nets wherever the wire runs, over the memories
# too, and legalising moves those up to 200 um. A second, shorter setup pass
# on the legal placement takes back what that cost.
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp -max_passes 3
detailed_placement
check_placement -verbose

write_db $build_dir/3_place.odb

estimate_parasitics -placement
report_stage_timing 3_place
report_design_area
