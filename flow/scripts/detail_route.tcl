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
# Global-route repair left 37 nets over the ratio once the router had chosen
# its layers, so diodes are added on the routed nets and the router runs
# again, three rounds at most.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    puts "detail_route: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} break
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route {*}$route_args
}

check_antennas -report_file $build_dir/5_route_antennas.rpt

write_db $build_dir/5_route.odb
