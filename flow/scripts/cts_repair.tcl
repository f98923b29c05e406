# ==============================================================================
#  cts_repair.tcl  timing repair on the propagated clock tree
# ==============================================================================
source flow/scripts/load.tcl

read_stage $build_dir/4_1_cts.odb
set_layer_parasitics
set_signal_layers
# The branch mix of cts.tcl, which holds most of each clock path
set_wire_rc -clock -resistance 1.51e-3 -capacitance 1.58e-4
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

# The SDC measures the port budgets from the built tree from here on.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Tie cells
# ------------------------------------------------------------------------------
# One tie cell serves every memory mask and delay pin of a macro row, with
# millimetres of wire. Each load gets its own cell beside it.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# ------------------------------------------------------------------------------
#  Buffer chains
# ------------------------------------------------------------------------------
# Placement repair leaves strings of up to 14 rebuffer cells with a single
# load each on its worst paths (1.8 ns on the out_tx read paths). They are
# removed and the nets buffered afresh below.
set block  [ord::get_db_block]
set chains {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getITerms]] != 2} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set linked [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            set linked 1
        }
    }
    if {$linked} {
        lappend chains [$inst getName]
    }
}
puts "cts_repair: [llength $chains] chained rebuffer cells removed"
estimate_parasitics -placement
if {[llength $chains] > 0} {
    remove_buffers {*}$chains
}

# ------------------------------------------------------------------------------
#  Electrical repair
# ------------------------------------------------------------------------------
# scan_en and test_mode reach every scan flip-flop and clock gate, but the
# resizer leaves a net under case analysis alone. They are released for
# electrical repair and held again afterwards, as the mode SDC holds them.
# Liberty allows 2.5 ns of slew, at which an a221oi_1 drove 0.1 pF of wire
# in 1.8 ns and setup repair never buffered it, so repair works to 0.8 ns.
# The MBIST enable register, held off in func mode, drives the ten memories'
# BIST_EN pins across the die (12 ns of slew on the first route), and the
# memory read data pins allow 64 fF, which routed wires exceeded by up to
# 40 fF: repair keeps a 40% margin on capacitance.
source constraints/fdn_core_bist_enable.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis $bist_enable_pin
set_max_transition 0.8 [current_design]
estimate_parasitics -placement
repair_design -cap_margin 40 -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 0 $bist_enable_pin
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Setup and hold
# ------------------------------------------------------------------------------
# Setup repair sizes and swaps only, and for a bounded number of iterations:
# with buffering and unbuffering it made no progress on its first endpoint in
# ten minutes. Hold is repaired at both corners with a margin, because the
# placement estimate reads hold better than the extracted layout does, and
# with the scan enable released, so that shift paths are held as well.
repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp -max_iterations 50
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_cts.odb

estimate_parasitics -placement
report_stage_timing 4_cts
report_design_area
