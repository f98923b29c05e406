# ==============================================================================
#  late_memory_clock.sdc  functional mode with one memory clock wire slowed
# ==============================================================================
source constraints/fdn_core_func.sdc

# ------------------------------------------------------------------------------
#  Slow u_bank7 clock wire
# ------------------------------------------------------------------------------
# The leaf wire into u_bank7.u_ram/A_CLK is given 0.4 ns, about what a
# detour across the bank would add, so that pin trails its interface
# registers while the skew over all sinks stays within 0.6 ns at fast.
set memory_clock [get_pins u_bank7.u_ram/A_CLK]
set leaf_driver  [get_pins -of_objects [get_nets -of_objects $memory_clock] -filter "direction == output"]
set_assigned_delay -net -from $leaf_driver -to $memory_clock 0.4
