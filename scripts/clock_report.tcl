# ==============================================================================
#  clock_report.tcl  clock tree latency, skew and group spread
# ==============================================================================
# Run from the project root: openroad -exit -no_init scripts/clock_report.tcl
# CLOCK_ODB names the database (default build/flow/4_cts.odb), CLOCK_MODE the
# SDC mode (func), CLOCK_CORNER the corner (slow or fast) and CLOCK_SPEF an
# optional parasitics file. Without one, a routed database is extracted and a
# placed one estimated with Metal5 clock wires, as the tree was built.
# CLOCK_SPEF_OUT keeps an extraction for later runs, and CLOCK_TARGETS
# overrides targets as name value pairs ("max_skew 0.5").

set database [expr {[info exists ::env(CLOCK_ODB)]    ? $::env(CLOCK_ODB)    : "build/flow/4_cts.odb"}]
set mode     [expr {[info exists ::env(CLOCK_MODE)]   ? $::env(CLOCK_MODE)   : "func"}]
set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)]   ? $::env(CLOCK_SPEF)   : ""}]
set spef_out [expr {[info exists ::env(CLOCK_SPEF_OUT)] ? $::env(CLOCK_SPEF_OUT) : ""}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------
set max_insertion   3.0
set max_skew        0.6
set max_spread      0.35
set max_mean_spread 0.1
set macro_lead      {0.25 0.30}
set stagger         {2.5 0.5}

if {[info exists ::env(CLOCK_TARGETS)]} {
    foreach {name value} $::env(CLOCK_TARGETS) {
        if {$name ni {max_insertion max_skew max_spread max_mean_spread macro_lead stagger}} {
            error "clock_report: no target $name"
        }
        set $name $value
        puts "clock_report: target $name set to $value"
    }
}

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------
set platform_dir $flow_home/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
}
set library_corner [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]

if {![file exists $database]} {
    error "clock_report: $database not found"
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_[lindex $library_corner 0].lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_${corner}_[lindex $library_corner 1].lib
}
read_db $database

set ::clock_tree_built 1
read_sdc constraints/fdn_core_$mode.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------
# OpenSTA reads a SPEF node NAME:N as pin N of instance NAME when there is
# one, and drops the wires of a net named after an instance. Such nets are
# renamed with a _net suffix, and their SPEF must name them so.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} {
        error "clock_report: cannot rename net $name, ${name}_net exists"
    }
    $net rename ${name}_net
    incr renamed
}
if {$renamed > 0} {
    puts "clock_report: $renamed nets named after instances renamed with _net"
}

# extract_parasitics leaves the timer without wires, which reach it only
# through a SPEF, so an extraction is written out and read back.
set parasitics "SPEF $spef"
if {$spef eq "" && $routed} {
    if {$spef_out ne ""} {
        set spef $spef_out
        set parasitics "extracted to $spef"
    } else {
        close [file tempfile spef clock_report.spef]
        set parasitics "extracted"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $spef
}

if {$spef ne ""} {
    if {![file readable $spef]} {
        error "clock_report: $spef not found"
    }
    utl::teeStringBegin
    set read_error [catch {read_spef $spef} message]
    set messages [utl::teeStringEnd]
    if {$parasitics eq "extracted"} {
        file delete $spef
    }
    if {$read_error} {
        error "clock_report: $message"
    }
    set unread [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]
    if {$unread > 0} {
        error "clock_report: $unread warnings reading $spef, which does not match $database"
    }

    # Drivers left without wires are fine on nets without loads, such as the
    # tree builder's dummy loads and unused outputs.
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
        error "clock_report: no parasitic annotation report"
    }
    set unannotated [string range $annotation [string first "unannotated drivers." $annotation] \
        [string first "partially unannotated" $annotation]]
    set bare 0
    foreach line [lrange [split $unannotated \n] 1 end-1] {
        set name [string trim $line]
        if {$name eq ""} continue
        set term [$block findITerm $name]
        if {$term eq "NULL"} {
            set term [$block findBTerm $name]
        }
        if {$term eq "NULL"} {
            error "clock_report: unannotated driver $name not found"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr bare
        }
    }
    if {$partial > 0 || $bare > 0} {
        error "clock_report: $spef leaves $partial nets partly and $bare nets wholly without wires"
    }
} else {
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
#  Sinks of each group
# ------------------------------------------------------------------------------
# Each group mux output is walked through buffers, inverters and clock gates
# to its register and memory clock pins.
proc group_sinks {mux} {
    set registers {}
    set memories  {}
    set pending   [list [[$mux findITerm X] getNet]]
    set visited   [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            set name   "[$inst getName]/$pin"
            if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [$master getName]]} {
                if {$pin ni {A CLK}} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$master isBlock]} {
                lappend memories $name
            } elseif {[$master isSequential]} {
                lappend registers $name
            }
        }
    }
    return [list $registers $memories]
}

# Clocks at a pin, each with its rising edge in ns.
proc pin_clocks {name} {
    set clocks {}
    foreach clock [get_property [get_pins $name] clocks] {
        lappend clocks [get_property $clock full_name] [sta::time_sta_ui [$clock time rise]]
    }
    return $clocks
}

# Latest rising arrival at a clock pin, less the clock's own edge, in ns.
proc latency {name} {
    set pin [get_pins $name]
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} {
        return ""
    }
    set edge [sta::time_sta_ui [$clock time rise]]
    return [expr {[get_property $pin arrival_max_rise] - $edge}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------------------
#  Measurement
# ------------------------------------------------------------------------------
set all_registers {}
set all_sinks     {}
set group_means   {}
set group_clocks  {}
set unclocked     0
set gated_memories 0
puts "clock_report: $database, mode $mode, corner $corner, $parasitics"
puts [format "%-6s %9s %8s %9s %9s %9s %9s %9s" group registers memories reg_min reg_mean reg_max mem_min mem_max]
for {set group 0} {$group < 4} {incr group} {
    set mux [$block findInst "g_clk\\\[$group\\\].u_clk_mux.u_mux"]
    if {$mux eq "NULL"} {
        error "clock_report: group mux $group not found"
    }
    lassign [group_sinks $mux] registers memories
    set register_times {}
    set clocks [dict create]
    foreach name $registers {
        set time [latency $name]
        if {$time eq ""} {
            incr unclocked
            continue
        }
        lappend register_times $time
        set clocks [dict merge $clocks [pin_clocks $name]]
    }
    # scan_en closes the memory clock gates in shift mode, so there the
    # memory clock pins have no clock by design.
    set memory_times {}
    foreach name $memories {
        set time [latency $name]
        if {$time eq "" && $mode eq "shift"} {
            incr gated_memories
            continue
        }
        if {$time eq ""} {
            incr unclocked
            continue
        }
        lappend memory_times $time
    }
    if {![llength $register_times]} {
        error "clock_report: group $group reaches no clocked register"
    }
    set memory_range {- -}
    if {[llength $memory_times]} {
        set memory_range [list [format %.3f [tcl::mathfunc::min {*}$memory_times]] \
                               [format %.3f [tcl::mathfunc::max {*}$memory_times]]]
    }
    puts [format "%-6s %9d %8d %9.3f %9.3f %9.3f %9s %9s" $group [llength $register_times] [llength $memory_times] \
        [tcl::mathfunc::min {*}$register_times] [mean $register_times] [tcl::mathfunc::max {*}$register_times] \
        {*}$memory_range]
    lappend group_means [mean $register_times]
    lappend group_clocks $clocks
    lappend all_registers {*}$register_times
    lappend all_sinks {*}$register_times {*}$memory_times
}

# ------------------------------------------------------------------------------
#  Memory clock lead
# ------------------------------------------------------------------------------
# A memory's interface registers drive its functional inputs or capture its
# read data. The lead is their mean latency less that of the memory's clock.
# scan_en closes the memory clock gates in shift mode, so there is no lead
# to judge there.
set leads {}
if {$mode ne "shift"} {
    puts [format "%-16s %6s %9s %9s %9s" memory regs clock interface lead]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set inputs  [get_pins -quiet "$name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN $name/B_ADDR* $name/B_DIN* $name/B_MEN $name/B_WEN $name/B_REN"]
        set outputs [get_pins -quiet "$name/A_DOUT* $name/B_DOUT*"]
        set interface {}
        foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
            lappend interface $cell
        }
        foreach cell [get_fanout -from $outputs -endpoints_only -flat -only_cells] {
            lappend interface $cell
        }
        set times {}
        foreach cell [lsort -unique $interface] {
            if {![regexp {^sg13g2_s?dfr} [get_property $cell ref_name]]} continue
            set time [latency [get_full_name $cell]/CLK]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set clock [latency $name/A_CLK]
        if {![llength $times] || $clock eq ""} {
            error "clock_report: $name has no clocked interface register"
        }
        set lead [expr {[mean $times] - $clock}]
        lappend leads $lead
        puts [format "%-16s %6d %9.3f %9.3f %9.3f" $name [llength $times] $clock [mean $times] $lead]
    }
}

# ------------------------------------------------------------------------------
#  Shift stagger
# ------------------------------------------------------------------------------
# The stagger at the flip-flops of adjacent groups is the offset of their
# clock edges plus the difference of their mean register latencies. A group
# whose registers see more than one clock has no stagger.
set staggers {}
if {$mode eq "shift"} {
    puts [format "%-6s %-22s %8s %10s %9s" pair clocks offset mean_diff stagger]
    for {set group 0} {$group < 3} {incr group} {
        set first  [lindex $group_clocks $group]
        set second [lindex $group_clocks $group+1]
        if {[dict size $first] != 1 || [dict size $second] != 1} {
            puts [format "%-6s %-22s" $group-[expr {$group + 1}] "[dict keys $first] / [dict keys $second]"]
            lappend staggers ""
            continue
        }
        set offset [expr {[lindex [dict values $second] 0] - [lindex [dict values $first] 0]}]
        set difference [expr {[lindex $group_means $group+1] - [lindex $group_means $group]}]
        lappend staggers [expr {$offset + $difference}]
        puts [format "%-6s %-22s %8.3f %10.3f %9.3f" $group-[expr {$group + 1}] "[dict keys $first] [dict keys $second]" \
            $offset $difference [lindex $staggers end]]
    }
}

# ------------------------------------------------------------------------------
#  Figures against targets
# ------------------------------------------------------------------------------
set failures 0
proc item {ok name value target} {
    global failures
    puts [format "%-4s %-24s %8s   %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $target]
    if {!$ok} {
        incr failures
    }
}

set insertion   [tcl::mathfunc::max {*}$all_sinks]
set skew        [expr {$insertion - [tcl::mathfunc::min {*}$all_sinks]}]
set spread      [expr {[tcl::mathfunc::max {*}$all_registers] - [tcl::mathfunc::min {*}$all_registers]}]
set mean_spread [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]

if {$mode eq "shift"} {
    puts "clock_report: $gated_memories memory clock pins closed by scan_en"
}
item [expr {$unclocked == 0}] unclocked_sinks $unclocked "0"
item [expr {$insertion <= $max_insertion}] insertion_ns [format %.3f $insertion] "at most $max_insertion"
item [expr {$skew <= $max_skew}] skew_ns [format %.3f $skew] "at most $max_skew, memory clock pins included"
item [expr {$spread <= $max_spread}] register_spread_ns [format %.3f $spread] "at most $max_spread over the four groups"
item [expr {$mean_spread <= $max_mean_spread}] group_mean_spread_ns [format %.3f $mean_spread] "at most $max_mean_spread"
if {$mode ne "shift"} {
    set lead_min [tcl::mathfunc::min {*}$leads]
    set lead_max [tcl::mathfunc::max {*}$leads]
    item [expr {$lead_min >= [lindex $macro_lead 0] && $lead_max <= [lindex $macro_lead 1]}] macro_lead_ns \
        [format "%.3f..%.3f" $lead_min $lead_max] "within [lindex $macro_lead 0] to [lindex $macro_lead 1]"
} else {
    lassign $stagger nominal tolerance
    if {"" in $staggers} {
        item 0 stagger_ns - "$nominal +/- $tolerance, each group on one clock"
    } else {
        set stagger_min [tcl::mathfunc::min {*}$staggers]
        set stagger_max [tcl::mathfunc::max {*}$staggers]
        item [expr {$stagger_min >= $nominal - $tolerance && $stagger_max <= $nominal + $tolerance}] stagger_ns \
            [format "%.3f..%.3f" $stagger_min $stagger_max] "$nominal +/- $tolerance between adjacent groups"
    }
}

if {$failures > 0} {
    puts "clock_report: $failures items failed"
    exit 1
}
puts "clock_report: all items passed"
