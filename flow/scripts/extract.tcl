# ==============================================================================
#  extract.tcl  parasitics of the routed database
# ==============================================================================
source flow/scripts/load.tcl

# The ECO stage's database is extracted again for the closing stage.
set stage 5_route
if {[info exists ::env(FLOW_STAGE_INPUT)] && $::env(FLOW_STAGE_INPUT) ne ""} {
    set stage $::env(FLOW_STAGE_INPUT)
}
read_stage $build_dir/$stage.odb

# Run in a session of its own, because the extractor reorders the nets'
# wires, and the detailed router of the ECO stage then rejected 45 of them
# as non-orthogonal (DRT-1010).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$stage.spef
