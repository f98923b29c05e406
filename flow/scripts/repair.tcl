# ==============================================================================
#  repair.tcl  port buffers, electrical and setup repair after placement
# ==============================================================================
source flow/scripts/load.tcl

read_stage $build_dir/3_1_scan_stitch.odb
set_layer_parasitics
set_signal_layers

set ::clock_tree_built 0
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------------------
# buffer_ports leaves out inputs under case analysis (test_mode and scan_en in
# func mode), so those get theirs from insert_buffer.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    if {[llength [$net getITerms]] > 0} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    }
}

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
repair_design
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp

write_db $build_dir/3_2_repair.odb
report_stage_timing 3_2_repair
