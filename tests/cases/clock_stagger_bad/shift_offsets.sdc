# ==============================================================================
#  shift_offsets.sdc  shift mode with scan_clk1 launched 0.5 ns early
# ==============================================================================
source constraints/fdn_core_shift.sdc

# ------------------------------------------------------------------------------
#  Misplaced group 1 edge
# ------------------------------------------------------------------------------
# scan_clk1 follows scan_clk0 by 2.0 ns and leads scan_clk2 by 3.0 ns, so the
# clock offsets alone sit on the window's edges and the tree's own spread
# takes the closest and farthest pairs outside it.
create_clock -name scan_clk1 -period 40.0 -waveform {2.0 22.0} [get_ports scan_clk1]
set_propagated_clock [get_clocks scan_clk1]
