# ==============================================================================
#  netlist.tcl  Verilog netlist of a database
# ==============================================================================
source flow/scripts/load.tcl
read_stage $::env(ECO_START)
write_verilog $::env(ECO_OUT)
