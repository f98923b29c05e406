# ==============================================================================
#  congestion.tcl  trial global route of the placed design
# ==============================================================================
# Reads the placed database and writes nothing back: the overflow and the
# congestion map show whether the channels and the band can be routed.
source flow/scripts/load.tcl

read_stage $build_dir/3_place.odb
set_layer_parasitics
set_signal_layers

set_global_routing_layer_adjustment $flow_min_signal_layer-$flow_max_signal_layer 0.3

global_route -allow_congestion -verbose \
    -congestion_report_file $build_dir/3_congestion.rpt
