# ==============================================================================
#  detail_route.tcl  detailed routing on Metal1 to Metal5
# ==============================================================================
source flow/scripts/load.tcl
source flow/scripts/diodes.tcl

# The router alone runs on eight threads, whatever the other stages use.
set_thread_count 8

read_stage $build_dir/5_1_grt.odb
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

set route_args [list -output_drc $build_dir/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
route_diode_rounds detail_route $route_args
check_antennas -report_file $build_dir/5_route_antennas.rpt

write_db $build_dir/5_route.odb
