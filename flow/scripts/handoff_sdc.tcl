# ==============================================================================
#  handoff_sdc.tcl  one mode's sign-off constraints as a flat file
# ==============================================================================
source flow/scripts/handoff_corner.tcl

# ------------------------------------------------------------------------------
#  Sign-off constraints
# ------------------------------------------------------------------------------
# Read as sign-off reads them: sourced with the tree built, every clock
# propagated. The port delays count from the register nearest the mean clock
# arrival at this corner, so each corner gets its own file.
set ::clock_tree_built 1
source constraints/fdn_core_$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

set flat_sdc $handoff_dir/fdn_core_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $flat_sdc

set channel [open $flat_sdc r]
set lines [split [read $channel] \n]
close $channel

set channel [open $flat_sdc w]
puts $channel "# [file tail $flat_sdc]: $mode mode as signed off, at the $corner corner"
puts $channel "# Flattened from constraints/fdn_core_$mode.sdc by flow/scripts/handoff_sdc.tcl. Port delays"
puts $channel "# count from the register nearest the mean clock arrival on fdn_core_$corner.spef."
puts -nonewline $channel [join $lines \n]
close $channel

# ------------------------------------------------------------------------------
#  Constraints of the timing model
# ------------------------------------------------------------------------------
# The same file without set_driving_cell. write_timing_model would count the
# driver of each clock port into every arc, and the top adds its own.
set model_lines [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
set dropped [expr {[llength $lines] - [llength $model_lines]}]
if {$dropped == 0} {
    error "handoff_sdc: $flat_sdc sets no driving cell"
}

file mkdir $handoff_dir/model
set channel [open $handoff_dir/model/fdn_core_${mode}_$corner.sdc w]
puts -nonewline $channel [join $model_lines \n]
close $channel
puts "handoff_sdc: $flat_sdc, and its model copy without $dropped set_driving_cell lines"
