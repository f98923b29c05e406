# ==============================================================================
#  finish.tcl  routed ECO database from the spliced DEF
# ==============================================================================
# The gaps that the new cells left in the filler are filled again, with the
# same filler cells as the flow uses.
source flow/scripts/load.tcl

load_lefs
read_def $::env(ECO_DEF)
exclude_cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $build_dir/5_2_eco.odb
