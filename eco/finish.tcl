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
# A session read from DEF has no global connection rules, so the new filler
# would keep its supply pins open: the standard cells' rules of the grid
# stage (flow/scripts/pdn.tcl), and every supply pin is then counted.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "finish: $open_pins supply pins on no net"
}
check_placement -verbose
write_db $build_dir/5_2_eco.odb
