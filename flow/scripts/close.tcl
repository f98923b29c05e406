# ==============================================================================
#  close.tcl  setup repair on the ECO database's own extraction
# ==============================================================================
# The ECO stage repairs on the first route's extraction, on which the clock
# nets that it moves keep their old wires and the nets that it changes are
# timed on global-route estimates. On run 37 its repair read setup at
# +0.10 ns and the final database -0.036 ns, and on run 38 +0.101 and
# -0.080 ns. This stage times the routed ECO database on its own extraction,
# the one that the final database reads, and repairs setup there by sizing
# and pin swaps first, which keep every net and its extraction. Buffering
# follows only where sizing leaves setup under the aim.
source flow/scripts/load.tcl
source flow/scripts/corner_parasitics.tcl
source flow/scripts/diodes.tcl
source flow/scripts/eco_route.tcl

read_stage $build_dir/5_2_eco.odb
set_layer_parasitics
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

set ::clock_tree_built 1
read_corner_parasitics $build_dir/5_2_eco.spef
read_constraints
report_stage_timing 5_3_close_before

proc setup_slack {} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

proc hold_slack {} {
    return [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min],
                            [sta::worst_slack_scene [sta::find_scene fast] min])}]
}

# The aim leaves room for the clock trunks, which are routed again below.
set setup_aim 0.04
if {[setup_slack] >= $setup_aim && [hold_slack] >= 0.02} {
    puts [format "close: setup %.3f ns and hold %.3f ns, nothing to repair" [setup_slack] [hold_slack]]
    write_db $build_dir/5_3_close.odb
    exit
}

set block [ord::get_db_block]
eco_snapshot
set_layer_adjustments
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
eco_repair -setup_margin $setup_aim -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -max_iterations 50
report_stage_timing 5_3_close_sized
if {[setup_slack] < $setup_aim} {
    eco_repair -setup_margin $setup_aim -skip_last_gasp -max_iterations 50
    report_stage_timing 5_3_close_buffered
}

# ------------------------------------------------------------------------------
#  Legalisation and route
# ------------------------------------------------------------------------------
eco_legalise close
eco_route 5_3_close

write_db $build_dir/5_3_close.odb
