# ==============================================================================
#  def.tcl  DEF of a database
# ==============================================================================
source flow/scripts/load.tcl
read_stage $::env(ECO_START)
write_def $::env(ECO_OUT)
