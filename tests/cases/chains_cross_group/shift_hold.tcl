# ==============================================================================
#  shift_hold.tcl  shift-mode hold on a planted link between groups
# ==============================================================================
# Run from the project root by run.sh. PLANT_OUT is the planted database,
# whose .link file names the SCD pin fed from the earlier group, and
# PLANT_CORNER is slow or fast. Wires are estimated from placement.

set corner $::env(PLANT_CORNER)
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set library_corner [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]

read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_[lindex $library_corner 0].lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${macro}_${corner}_[lindex $library_corner 1].lib
}
read_db $::env(PLANT_OUT)

set ::clock_tree_built 1
read_sdc constraints/fdn_core_shift.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set link_file [open $::env(PLANT_OUT).link]
set link [get_pins [string trim [read $link_file]]]
close $link_file
report_checks -path_delay min -to $link -format full_clock_expanded -digits 3

set paths [find_timing_paths -path_delay min -to $link]
if {![llength $paths]} {
    error "shift_hold: no hold check at [get_full_name $link]"
}
set slack [expr {[[lindex $paths 0] slack] * 1e9}]
puts [format "shift_hold: hold slack %.3f ns at %s, %s corner" $slack [get_full_name $link] $corner]
if {$slack < 0} {
    exit 1
}
