# ==============================================================================
#  detail_route.tcl  detailed routing on Metal1 to Metal5
# ==============================================================================
source flow/scripts/load.tcl

# The router alone runs on eight threads, whatever the other stages use.
set_thread_count 8

read_stage $build_dir/5_1_grt.odb
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

set route_args [list -output_drc $build_dir/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
# Diodes cannot be placed here, among the filler that the router needed:
# legalisation failed on all 47 of them (DPL-0036) in that session. The nets
# still over the ratio are repaired in the ECO stage, which starts without
# filler.
check_antennas -report_file $build_dir/5_route_antennas.rpt

write_db $build_dir/5_route.odb
