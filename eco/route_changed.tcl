# ==============================================================================
#  route_changed.tcl  listed nets routed around the held wiring
# ==============================================================================
# Reads $FLOW_BUILD/eco_held.def from eco/hold_nets.py, in which only the
# listed nets are regular nets, and writes eco_routed.def beside it. The
# session is built from the DEF, not from a database.
source flow/scripts/load.tcl

load_lefs
read_def $build_dir/eco_held.def
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

set listed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        incr listed
    }
}
puts "route_changed: $listed nets to route"

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------
# pin_access is left out, because detailed_route builds the access points
# again in the same session.
set_layer_adjustments
global_route -congestion_report_file $build_dir/eco_congestion.rpt -verbose

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------
set drc_report $build_dir/eco_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
write_def $build_dir/eco_routed.def

set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route_changed: $violations violations"
if {$violations > 0} {
    error "route_changed: $violations violations in $drc_report"
}
