# ==============================================================================
#  close.tcl  setup repair on the ECO database's own extraction
# ==============================================================================
# The ECO stage repairs on the first route's extraction, on which the clock
# nets that it moves keep their old wires and the nets that it changes are
# timed on global-route estimates. On run 37 its repair read setup at
# +0.10 ns and the final database -0.036 ns, and on run 38 +0.101 and
# -0.080 ns. This stage times the routed ECO database on its own
# extraction and repairs setup there by sizing, which keeps every net and
# its extraction, then hold, after sizing up the drivers of memory inputs
# whose slew is over the ECO stage's fraction of their limit. It runs
# twice: the second run reads the first one's database on its own
# extraction, on which the nets that the first run routed again are timed
# as routed.
#
# Pin swaps are left out: a swapped net keeps the extraction of its old pin
# until it is routed again, so the repair cannot see what a swap gives.
# Buffering is left out too, because it builds each net's tree from global
# routes that the incremental route of a touched net may not hold
# (RSZ-0074).
source flow/scripts/load.tcl
source flow/scripts/corner_parasitics.tcl
source flow/scripts/diodes.tcl
source flow/scripts/eco_route.tcl

# The first run reads the ECO database and writes 5_3_close, the second
# (FLOW_STAGE_INPUT=5_3_close) reads that and writes 5_4_close.
set stage_in  5_2_eco
set stage_out 5_3_close
if {[info exists ::env(FLOW_STAGE_INPUT)] && $::env(FLOW_STAGE_INPUT) ne ""} {
    set stage_in $::env(FLOW_STAGE_INPUT)
    if {$stage_in ne "5_3_close"} {
        error "close: no closing stage reads $stage_in"
    }
    set stage_out 5_4_close
}

read_stage $build_dir/$stage_in.odb
set_layer_parasitics
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

set ::clock_tree_built 1
read_corner_parasitics $build_dir/$stage_in.spef
read_constraints
report_stage_timing ${stage_out}_before

proc setup_slack {} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

proc hold_slack {} {
    return [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min],
                            [sta::worst_slack_scene [sta::find_scene fast] min])}]
}

# The aim leaves room for the clock trunks, which are routed again below.
# The memory inputs' slew is read on the routed diodes and repairs of the
# stage before (eco_route.tcl).
set setup_aim 0.04
set slew_over [memory_slew_repair $stage_out 0]
if {[setup_slack] >= $setup_aim && [hold_slack] >= 0.02 && !$slew_over} {
    puts [format "close: setup %.3f ns and hold %.3f ns, no memory input over the slew fraction, nothing to repair" \
              [setup_slack] [hold_slack]]
    write_db $build_dir/$stage_out.odb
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
memory_slew_repair $stage_out
eco_repair -setup_margin $setup_aim -skip_pin_swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -max_iterations 50
report_stage_timing ${stage_out}_sized

# ------------------------------------------------------------------------------
#  Legalisation and route
# ------------------------------------------------------------------------------
eco_legalise close
eco_route $stage_out

write_db $build_dir/$stage_out.odb
