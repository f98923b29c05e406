# ==============================================================================
#  global_route.tcl  global routing, antenna diodes and filler
# ==============================================================================
source flow/scripts/load.tcl
source flow/scripts/diodes.tcl

read_stage $build_dir/4_cts.odb
set_layer_parasitics
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
#  Routing resources
# ------------------------------------------------------------------------------
set_layer_adjustments

pin_access
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# ------------------------------------------------------------------------------
#  Repair on routed wires
# ------------------------------------------------------------------------------
# Hold repaired on placement estimates missed by up to 0.12 ns at the fast
# corner once extracted, on the memory data inputs, so hold is repaired
# again here on the global routes. A 0.05 ns margin left -0.009 ns at the
# slow corner after extraction, so the margin is 0.08 ns. The scan enable is
# released for hold repair, so that the shift paths from scan_in and between
# chain neighbours are held too: with it held at 0 they were never repaired,
# and scan_in[14] missed hold by 0.046 ns in shift mode. Slew and load are
# repaired first with the test and MBIST enables released, as at the tree;
# routed memory read data wires exceeded their 64 fF with a 20% margin, so
# the margin is 40%.
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before_repair

source constraints/fdn_core_bist_enable.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis $bist_enable_pin
set_max_transition 0.8 [current_design]
repair_design -cap_margin 40 -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 0 $bist_enable_pin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp -max_iterations 30
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair_timing.rpt

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
# The memory diodes follow the repairs, whose hold buffers split memory input
# nets.
global_route -start_incremental
memory_diodes 5_1_grt
legalise_keeping_diodes
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_diodes.rpt

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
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
