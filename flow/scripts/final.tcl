# ==============================================================================
#  final.tcl  final database, DEF and extracted timing
# ==============================================================================
source flow/scripts/load.tcl
source flow/scripts/corner_parasitics.tcl

read_stage $build_dir/5_4_close.odb
global_connect

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# ------------------------------------------------------------------------------
#  Extracted timing
# ------------------------------------------------------------------------------
set_layer_parasitics
set ::clock_tree_built 1
# The extraction is written out and read back, at each corner's spread.
# Used in place, on the first route, it read setup 2 ns better than
# sign-off did. The SDC is read after it, as in the ECO stage, so that the
# port delays count from the reference register the sign-off picks.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_corner_parasitics $build_dir/6_final.spef
read_constraints
report_stage_timing 6_final

# ------------------------------------------------------------------------------
#  Read data loads
# ------------------------------------------------------------------------------
# Worst read data pin load of each memory at slow, with the spread
set channel [open $build_dir/6_final_read_loads.rpt w]
puts $channel [format "%-16s %-16s %10s" memory pin "load (fF)"]
foreach memory [get_cells -filter "ref_name =~ RM_*"] {
    set worst_pin  ""
    set worst_load -1.0
    foreach pin [get_pins -of_objects $memory -filter "direction == output"] {
        if {![regexp {/[AB]_DOUT} [get_full_name $pin]]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
        set total ""
        sta::redirect_string_begin
        report_net -corner slow -digits 5 [get_full_name $net]
        foreach line [split [sta::redirect_string_end] "\n"] {
            regexp {Total capacitance:\s+[0-9.]+-([0-9.]+)} $line -> total
        }
        if {$total eq ""} {
            error "final: no capacitance for [get_full_name $net]"
        }
        if {$total > $worst_load} {
            set worst_load $total
            set worst_pin  [get_full_name $pin]
        }
    }
    if {$worst_pin eq ""} continue
    puts $channel [format "%-16s %-16s %10.2f" [get_full_name $memory] [file tail $worst_pin] [expr {1e3 * $worst_load}]]
}
close $channel
