# ==============================================================================
#  fdn_core_bist.sdc  memory BIST mode constraints
# ==============================================================================
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 11.625 -waveform {0 5.8125} [get_ports clk]
create_clock -name jtag_tck -period 50.0   -waveform {0 25.0}   [get_ports jtag_tck]
set core_clocks {clk}

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------
# BIST runs at speed on clk through the functional clock path, with every
# scan flip-flop taking D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# mbist_ctrl owns the memories: the MBIST enable register that drives every
# A_BIST_EN and B_BIST_EN is held on.
source [file join [file dirname [info script]] fdn_core_bist_enable.sdc]
set_case_analysis 1 $bist_enable_pin

source [file join [file dirname [info script]] fdn_core_common.sdc]

# ------------------------------------------------------------------------------
#  clk: audio streams
# ------------------------------------------------------------------------------
set clk_outside [at_mean_arrival clk]
set audio_inputs  [get_ports {ain_valid ain_data[*] aout_ready}]
set audio_outputs [get_ports {ain_ready aout_valid aout_data[*]}]

set_input_delay  {*}$clk_outside -max 5.2 $audio_inputs
set_input_delay  {*}$clk_outside -min 0.0 $audio_inputs
set_output_delay {*}$clk_outside -max 4.7 $audio_outputs
set_output_delay {*}$clk_outside -min 0.0 $audio_outputs

# ------------------------------------------------------------------------------
#  clk: scan and test controls
# ------------------------------------------------------------------------------
set clk_budget [expr {0.4 * 11.625}]
set test_inputs [get_ports {scan_in[*] test_mode scan_en}]

set_input_delay  {*}$clk_outside -max $clk_budget $test_inputs
set_input_delay  {*}$clk_outside -min 0.0         $test_inputs
set_output_delay {*}$clk_outside -max $clk_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0         [get_ports {scan_out[*]}]
