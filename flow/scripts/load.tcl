# ==============================================================================
#  load.tcl  kit views, corners and run settings
# ==============================================================================
source flow/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
}
set build_dir    $::env(FLOW_BUILD)

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
#  Physical views
# ------------------------------------------------------------------------------
proc load_lefs {} {
    global platform_dir sram_dir sram_macros
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $sram_macros {
        read_lef $sram_dir/lef/$macro.lef
    }
}

# ------------------------------------------------------------------------------
#  Timing views
# ------------------------------------------------------------------------------
# The macros are characterised at -55 C for the fast corner, the cells at -40 C.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
    read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# The platform's excluded cells, and the flip-flops without a Q_N or with a
# set, so that repair keeps every register on sg13g2_sdfrbp_1 or its _2.
# set_dont_use needs a linked design.
proc exclude_cells {} {
    set_dont_use {
        sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
        sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    }
}

# Each stage starts from the database of the one before.
proc read_stage {database} {
    load_lefs
    read_db $database
    exclude_cells
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# The flow times func mode. Any query in it that matches nothing, and any
# endpoint left unconstrained, stops the run.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc constraints/fdn_core_func.sdc
    set messages [utl::teeStringEnd]
    set missing [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no objects)} $messages]
    if {$missing > 0} {
        error "constraints: $missing queries match nothing"
    }

    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    if {[regexp -line {^Warning: There (is|are) [0-9]+ unconstrained endpoints?} $messages]
        || [regexp -line {unconstrained endpoint} $messages]} {
        error "constraints: unconstrained endpoints"
    }
    if {[regexp -line {^Warning: There (is|are) [0-9]+ (register|unclocked)} $messages]} {
        error "constraints: unclocked registers"
    }
}

proc set_layer_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

proc set_signal_layers {} {
    global flow_min_signal_layer flow_max_signal_layer
    set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer
}

# Worst slack and total negative slack at both corners, the worst paths at
# the slow one, and the electrical violations.
proc report_stage_timing {stage} {
    global build_dir
    set slow_wns  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set slow_tns  [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
    set fast_wns  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] max]}]
    set slow_hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] min]}]
    set fast_hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    set summary [format "%s: setup wns %.3f ns tns %.1f ns (slow), setup wns %.3f ns (fast), hold wns %.3f ns (slow) %.3f ns (fast)" \
        $stage $slow_wns $slow_tns $fast_wns $slow_hold $fast_hold]

    utl::redirectFileBegin $build_dir/${stage}_timing.rpt
    puts $summary
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::redirectFileEnd
    puts $summary
}
