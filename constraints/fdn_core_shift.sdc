# ==============================================================================
#  fdn_core_shift.sdc  scan shift mode constraints
# ==============================================================================
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
# The chip's test clock mux delivers the four group clocks already staggered
# by 2.5 ns.
create_clock -name scan_clk0 -period 40.0 -waveform {0.0 20.0}  [get_ports scan_clk0]
create_clock -name scan_clk1 -period 40.0 -waveform {2.5 22.5}  [get_ports scan_clk1]
create_clock -name scan_clk2 -period 40.0 -waveform {5.0 25.0}  [get_ports scan_clk2]
create_clock -name scan_clk3 -period 40.0 -waveform {7.5 27.5}  [get_ports scan_clk3]
create_clock -name jtag_tck  -period 50.0 -waveform {0.0 25.0}  [get_ports jtag_tck]
set core_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------
# Shift: the group muxes select scan_clk0 to scan_clk3 and every scan
# flip-flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The memories are not accessed while the chains shift: scan_en closes
# their clock gates, which the case analysis above already holds.

source [file join [file dirname [info script]] fdn_core_common.sdc]

# ------------------------------------------------------------------------------
#  scan_clk0 to scan_clk3: scan ports
# ------------------------------------------------------------------------------
# Shift group of each chain from scan_in[0] on, as stitched after placement.
# Every group holds a whole number of chains of about 427 flip-flops.
set chain_groups {0 0 0 0 0 1 2 3 3 3 3 3 3 3 3 3}

for {set chain 0} {$chain < 16} {incr chain} {
    set chain_outside [at_mean_arrival scan_clk[lindex $chain_groups $chain]]
    set chain_input  [get_ports "scan_in\[$chain\]"]
    set chain_output [get_ports "scan_out\[$chain\]"]

    set_input_delay  {*}$chain_outside -max 16.0 $chain_input
    set_input_delay  {*}$chain_outside -min  0.0 $chain_input
    set_output_delay {*}$chain_outside -max 16.0 $chain_output
    set_output_delay {*}$chain_outside -min  0.0 $chain_output
}

# ------------------------------------------------------------------------------
#  scan_clk3: audio streams and test controls
# ------------------------------------------------------------------------------
# ain_rx, out_tx and mbist_ctrl lie in shift group 3.
set stream_outside [at_mean_arrival scan_clk3]
set stream_budget [expr {0.4 * 40.0}]
set stream_inputs  [get_ports {ain_valid ain_data[*] aout_ready test_mode scan_en}]
set stream_outputs [get_ports {ain_ready aout_valid aout_data[*]}]

set_input_delay  {*}$stream_outside -max $stream_budget $stream_inputs
set_input_delay  {*}$stream_outside -min 0.0            $stream_inputs
set_output_delay {*}$stream_outside -max $stream_budget $stream_outputs
set_output_delay {*}$stream_outside -min 0.0            $stream_outputs

# ------------------------------------------------------------------------------
#  Between shift groups
# ------------------------------------------------------------------------------
# D and GATE pins of each later group, by the shift clock at their cell
foreach capture {1 2 3} {
    set scan_data [get_pins -of_objects [all_registers -clock scan_clk$capture -cells] -filter "lib_pin_name == SCD"]
    set unused_ends($capture) [get_pins -of_objects [get_cells -of_objects $scan_data] -filter "lib_pin_name == D"]
}
foreach gate_clock [get_pins -of_objects [get_cells * -filter "ref_name =~ sg13g2_*lgcp_*"] -filter "lib_pin_name == CLK"] {
    foreach clock [get_property $gate_clock clocks] {
        if {[regexp {^scan_clk([1-3])$} [get_name $clock] -> capture]} {
            lappend unused_ends($capture) {*}[get_pins -of_objects [get_cells -of_objects $gate_clock] -filter "lib_pin_name == GATE"]
        }
    }
}

# Functional paths run from each group to every later group in 2.5 to 7.5 ns.
# Each of them is timed to the next shift edge for setup, which puts its hold
# check on the capture group's edge in the same shift cycle. While scan_en is
# high every scan flip-flop loads SCD, and every clock gate passes its clock
# on SCE or, at a memory, stays closed, so paths that end on D or GATE carry
# nothing and their hold check moves back one cycle. On every other path, SCD
# included, a bit that arrives before that edge fails hold, so a chain link
# into a later group fails by about 2 ns. The scan shift simulation through
# every chain with staggered clocks proves the exception. The north and south
# bank interfaces (groups 1 and 2) share no path, so that pair has no
# exception.
foreach {launch capture} {0 1  0 2  0 3  1 3  2 3} {
    set_multicycle_path 2 -setup -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture]
    set_multicycle_path 1 -hold  -from [get_clocks scan_clk$launch] -to $unused_ends($capture)
}
