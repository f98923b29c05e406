# ==============================================================================
#  fdn_core_common.sdc  environment and interfaces common to every mode
# ==============================================================================
# Sourced by each mode's SDC after its clocks and case analysis, with
# core_clocks naming that mode's clocks other than jtag_tck.

# ------------------------------------------------------------------------------
#  Clock tree state
# ------------------------------------------------------------------------------
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
#  On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
#  jtag_tck: test access port
# ------------------------------------------------------------------------------
set tck_outside [at_mean_arrival jtag_tck]

set_input_delay  {*}$tck_outside -max 22.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  {*}$tck_outside -min  0.0 [get_ports {jtag_tms jtag_tdi}]

# jtag_tdo is launched on the falling edge of jtag_tck and captured outside on
# the rising edge, so its budget is counted against the rising edge.
set_output_delay {*}$tck_outside -max 22.0 [get_ports jtag_tdo]
set_output_delay {*}$tck_outside -min  0.0 [get_ports jtag_tdo]

# ------------------------------------------------------------------------------
#  Asynchronous inputs
# ------------------------------------------------------------------------------
# rst_n is synchronised by reset_sync (and bypasses it in test_mode), and
# jtag_trst_n clears the TAP alone, so neither has a clock edge to meet. Their
# assertion is bounded to one core period and has no removal (hold) check.
set_max_delay 11.6 -ignore_clock_latency -from [get_ports {rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n jtag_trst_n}]

# ------------------------------------------------------------------------------
#  Crossings between the core clocks and jtag_tck
# ------------------------------------------------------------------------------
# MBIST start and select cross through a two-stage synchroniser with qualified
# data, and done and fail cross back the same way. The clocks are unrelated,
# so each direction is bounded to one core period with no hold check.
set_max_delay 11.6 -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks jtag_tck]
set_max_delay 11.6 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks $core_clocks]
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks $core_clocks]
