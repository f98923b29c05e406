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
# Global-route repair with a 20% margin left 23 nets over the ratio once the
# router had chosen its layers (worst 263 against 200); its margin is now 30%.
# Diodes are added on the routed nets and the router runs again, three rounds
# at most. The filler comes out first: diodes could not be legalised among it
# (DPL-0036 on all 47 in that session), and with it removed 30 diodes were
# placed with no failure. It goes back once the diodes are placed.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    puts "detail_route: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} break
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/5_route_antennas.rpt

write_db $build_dir/5_route.odb
