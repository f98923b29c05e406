# ==============================================================================
#  global_route.tcl  global routing, antenna diodes and filler
# ==============================================================================
source flow/scripts/load.tcl

read_stage $build_dir/4_cts.odb
set_layer_parasitics
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
#  Routing resources
# ------------------------------------------------------------------------------
# Metal2 is kept the least crowded, because crowding there slows the
# detailed router most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

pin_access
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $build_dir/5_1_antennas.rpt

# ------------------------------------------------------------------------------
#  Filler
# ------------------------------------------------------------------------------
# Plain filler without decap, placed ahead of detailed routing so that the
# router sees its Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
