# ==============================================================================
#  handoff_corner.tcl  final database at one corner and mode
# ==============================================================================
# Sourced by handoff_sdc.tcl and handoff_model.tcl. Only the one corner is
# loaded, since with two loaded the timing model of the fast corner gets the
# slow corner's clock latency.
set mode         $::env(HANDOFF_MODE)
set corner       $::env(HANDOFF_CORNER)
set handoff_dir  $::env(HANDOFF_DIR)
set build_dir    $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
}

set_thread_count $::env(FLOW_THREADS)
file mkdir $handoff_dir

# ------------------------------------------------------------------------------
#  Timing views
# ------------------------------------------------------------------------------
# The memories are characterised at -55 C for the fast corner, the cells at -40 C.
set corner_libraries {
    slow {1p08V_125C 1p08V_125C}
    fast {1p32V_m40C 1p32V_m55C}
}
if {![dict exists $corner_libraries $corner]} {
    error "handoff: no corner $corner"
}
lassign [dict get $corner_libraries $corner] cell_suffix sram_suffix
read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_$cell_suffix.lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_${corner}_$sram_suffix.lib
}

# ------------------------------------------------------------------------------
#  Layout and parasitics
# ------------------------------------------------------------------------------
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$corner.spef

# ------------------------------------------------------------------------------
#  Analysis settings
# ------------------------------------------------------------------------------
# As in sign-off, which sets them outside the SDC
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
