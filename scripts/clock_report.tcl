# ==============================================================================
#  clock_report.tcl  clock tree latency, skew, stagger and memory lead
# ==============================================================================
# Run from the project root: openroad -exit -no_init scripts/clock_report.tcl
# CLOCK_ODB names the database (default build/flow/4_cts.odb), CLOCK_MODE the
# SDC mode (func), CLOCK_CORNER the corner (slow or fast) and CLOCK_SPEF an
# optional parasitics file. Without one, a routed database is extracted and a
# placed one estimated with the tree's branch wire, or from its global-route
# guides with CLOCK_GLOBAL_ROUTE=1, or from a trial global route with
# CLOCK_GLOBAL_ROUTE=run.
# CLOCK_SPEF_OUT keeps an extraction for later runs, CLOCK_SDC names a
# constraints file in place of the mode's, and CLOCK_TARGETS overrides
# targets as name value pairs ("max_skew 0.5"). CLOCK_SINKS_OUT names a
# file for every sink's latency.

set database [expr {[info exists ::env(CLOCK_ODB)]    ? $::env(CLOCK_ODB)    : "build/flow/4_cts.odb"}]
set mode     [expr {[info exists ::env(CLOCK_MODE)]   ? $::env(CLOCK_MODE)   : "func"}]
set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)]   ? $::env(CLOCK_SPEF)   : ""}]
set spef_out [expr {[info exists ::env(CLOCK_SPEF_OUT)] ? $::env(CLOCK_SPEF_OUT) : ""}]
set sdc      [expr {[info exists ::env(CLOCK_SDC)]    ? $::env(CLOCK_SDC)    : "constraints/fdn_core_$mode.sdc"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------
# The register spread is a target in shift mode only, where 0.5 ns keeps
# every pair of adjacent groups inside the stagger window.
set max_insertion    3.0
set max_skew         0.6
set max_shift_spread 0.5
set stagger_window   {2.0 3.0}

if {[info exists ::env(CLOCK_TARGETS)]} {
    foreach {name value} $::env(CLOCK_TARGETS) {
        if {$name ni {max_insertion max_skew max_shift_spread stagger_window}} {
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
if {![file readable $sdc]} {
    error "clock_report: $sdc not found"
}
read_sdc $sdc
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
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE) eq "run"} {
    # A trial global route with the flow's layers and adjustments, as the
    # tree stage measures itself
    source flow/settings.tcl
    set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5
    set_layer_adjustments
    global_route
    estimate_parasitics -global_routing
    set parasitics "trial global route"
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE)} {
    # Global-route guides saved in the database give each net its layers
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
} else {
    # The tree's own branch mix (cts.tcl), which the trunks share here
    set_wire_rc -clock -resistance 1.51e-3 -capacitance 1.58e-4
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
#  Sinks of each group
# ------------------------------------------------------------------------------
# Each group mux output is walked through buffers, inverters and clock gates
# to its register and memory clock pins. tree_path keeps the tree cells
# from the mux down to each sink.
set tree_path [dict create]

proc group_sinks {mux} {
    global tree_path
    set registers {}
    set memories  {}
    set first     [[$mux findITerm X] getNet]
    set pending   [list $first]
    set above     [dict create [$first getName] [list [$mux getName]]]
    set visited   [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set path [dict get $above [$net getName]]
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
                        dict set above [[$output getNet] getName] [concat $path [list [$inst getName]]]
                    }
                }
            } elseif {[$master isBlock]} {
                lappend memories $name
                dict set tree_path $name $path
            } elseif {[$master isSequential]} {
                lappend registers $name
                dict set tree_path $name $path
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

# Database names without their escapes, for reading
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Earliest and latest of a list of pin and latency pairs.
proc extremes {timed} {
    set sorted [lsort -real -index 1 $timed]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

# ------------------------------------------------------------------------------
#  Measurement
# ------------------------------------------------------------------------------
set all_registers {}
set all_memories  {}
set group_timed   {}
set group_means   {}
set group_clocks  {}
set unclocked     0
set gated_memories 0
puts "clock_report: $database, mode $mode, corner $corner, $sdc, $parasitics"
puts [format "%-6s %9s %8s %9s %9s %9s %9s %9s" group registers memories reg_min reg_mean reg_max mem_min mem_max]
for {set group 0} {$group < 4} {incr group} {
    set mux [$block findInst "g_clk\\\[$group\\\].u_clk_mux.u_mux"]
    if {$mux eq "NULL"} {
        error "clock_report: group mux $group not found"
    }
    lassign [group_sinks $mux] registers memories
    set register_timed {}
    set clocks [dict create]
    foreach name $registers {
        set time [latency $name]
        if {$time eq ""} {
            incr unclocked
            continue
        }
        lappend register_timed [list $name $time]
        set clocks [dict merge $clocks [pin_clocks $name]]
    }
    # scan_en closes the memory clock gates in shift mode, so there the
    # memory clock pins have no clock by design.
    set memory_timed {}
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
        lappend memory_timed [list $name $time]
    }
    if {![llength $register_timed]} {
        error "clock_report: group $group reaches no clocked register"
    }

    set register_times [lmap sink $register_timed {lindex $sink 1}]
    set memory_range {- -}
    if {[llength $memory_timed]} {
        set memory_range [lmap sink [extremes $memory_timed] {format %.3f [lindex $sink 1]}]
    }
    puts [format "%-6s %9d %8d %9.3f %9.3f %9.3f %9s %9s" $group [llength $register_timed] [llength $memory_timed] \
        [tcl::mathfunc::min {*}$register_times] [mean $register_times] [tcl::mathfunc::max {*}$register_times] \
        {*}$memory_range]
    lappend group_timed $register_timed
    lappend group_means [mean $register_times]
    lappend group_clocks $clocks
    lappend all_registers {*}$register_timed
    lappend all_memories {*}$memory_timed
}
set all_sinks [concat $all_registers $all_memories]

# Every sink's latency, for a histogram, where CLOCK_SINKS_OUT names a file
if {[info exists ::env(CLOCK_SINKS_OUT)]} {
    set sinks_out [open $::env(CLOCK_SINKS_OUT) w]
    foreach register_timed $group_timed group {0 1 2 3} {
        foreach sink $register_timed {
            puts $sinks_out [format "%d\t%s\t%.4f" $group [plain [lindex $sink 0]] [lindex $sink 1]]
        }
    }
    foreach sink $all_memories {
        puts $sinks_out [format "memory\t%s\t%.4f" [plain [lindex $sink 0]] [lindex $sink 1]]
    }
    close $sinks_out
}

# ------------------------------------------------------------------------------
#  Memory clock lead
# ------------------------------------------------------------------------------
# A memory's interface registers are those whose Q drives one of its inputs,
# or whose D takes one of its outputs, directly or through buffers and delay
# cells. The lead of each memory clock pin is their mean latency less its
# own. scan_en closes the memory clock gates in shift mode, so there is no
# lead to judge there.
proc interface_registers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} continue

        # Memory input back to its launching register
        if {[$iterm isInputSignal]} {
            while {$net ne "NULL"} {
                set driver ""
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} {
                        set driver $term
                    }
                }
                if {$driver eq ""} break
                set cell [$driver getInst]
                set master [$cell getMaster]
                if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                    set net [[$cell findITerm A] getNet]
                    continue
                }
                if {[$master isSequential] && [[$driver getMTerm] getName] eq "Q"} {
                    lappend registers [$cell getName]
                }
                break
            }
            continue
        }

        # Memory output forward to its capturing registers
        if {![$iterm isOutputSignal]} continue
        set pending [list $net]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set cell [$term getInst]
                set master [$cell getMaster]
                set pin [[$term getMTerm] getName]
                if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] && $pin eq "A"} {
                    set output [[$cell findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                } elseif {[$master isSequential] && $pin eq "D"} {
                    lappend registers [$cell getName]
                }
            }
        }
    }
    return [lsort -unique $registers]
}

set leads {}
if {$mode ne "shift"} {
    if {![llength $all_memories]} {
        error "clock_report: no clocked memory clock pin"
    }
    set memory_pins [dict create]
    foreach sink $all_memories {
        lassign $sink name time
        dict lappend memory_pins [file dirname $name] [list [file tail $name] $time]
    }
    puts [format "%-16s %-11s %9s %9s %9s %9s" memory pin registers clock interface lead]
    foreach memory [lsort [dict keys $memory_pins]] {
        set times {}
        foreach cell [interface_registers [$block findInst $memory]] {
            set time [latency $cell/CLK]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            error "clock_report: $memory has no clocked interface register"
        }
        foreach pin [lsort -index 0 [dict get $memory_pins $memory]] {
            lassign $pin name clock
            set lead [expr {[mean $times] - $clock}]
            lappend leads [list $memory/$name $lead]
            puts [format "%-16s %-11s %9d %9.3f %9.3f %9.3f" $memory $name [llength $times] $clock [mean $times] $lead]
        }
    }
}

# ------------------------------------------------------------------------------
#  Shift stagger
# ------------------------------------------------------------------------------
# A flip-flop of group g+1 is clocked the clock offset plus the difference
# of the two latencies after one of group g. The closest pair is the
# earliest of g+1 against the latest of g, and the farthest the reverse.
# The stagger of the group means is kept as information. A group whose
# registers see more than one clock has no stagger.
set pair_staggers {}
set mean_staggers {}
if {$mode eq "shift"} {
    puts [format "%-6s %-20s %8s %9s %9s %9s" pair clocks offset mean pair_min pair_max]
    for {set group 0} {$group < 3} {incr group} {
        set label $group-[expr {$group + 1}]
        set first  [lindex $group_clocks $group]
        set second [lindex $group_clocks $group+1]
        if {[dict size $first] != 1 || [dict size $second] != 1} {
            puts [format "%-6s %-20s" $label "[dict keys $first] / [dict keys $second]"]
            lappend pair_staggers ""
            continue
        }
        set offset [expr {[lindex [dict values $second] 0] - [lindex [dict values $first] 0]}]
        lassign [extremes [lindex $group_timed $group]]   first_early first_late
        lassign [extremes [lindex $group_timed $group+1]] second_early second_late
        set closest  [expr {$offset + [lindex $second_early 1] - [lindex $first_late 1]}]
        set farthest [expr {$offset + [lindex $second_late 1] - [lindex $first_early 1]}]
        lappend pair_staggers $closest $farthest
        lappend mean_staggers [expr {$offset + [lindex $group_means $group+1] - [lindex $group_means $group]}]
        puts [format "%-6s %-20s %8.3f %9.3f %9.3f %9.3f" $label "[dict keys $first] [dict keys $second]" \
            $offset [lindex $mean_staggers end] $closest $farthest]
        puts "       closest  [plain [lindex $first_late 0]] to [plain [lindex $second_early 0]]"
        puts "       farthest [plain [lindex $first_early 0]] to [plain [lindex $second_late 0]]"
    }
}

# ------------------------------------------------------------------------------
#  Earliest and latest sinks
# ------------------------------------------------------------------------------
# Registers of each group and memory clock pins, each with its tree path
puts [format "%-22s %9s  %s" sink latency pin]
proc sink_line {label sink} {
    global tree_path
    lassign $sink name time
    puts [format "%-22s %9.3f  %s" $label $time [plain $name]]
    puts "    tree  [plain [join [dict get $tree_path $name] { }]]"
}
for {set group 0} {$group < 4} {incr group} {
    lassign [extremes [lindex $group_timed $group]] early late
    sink_line "group $group earliest" $early
    sink_line "group $group latest" $late
}
if {[llength $all_memories]} {
    lassign [extremes $all_memories] early late
    sink_line "memory earliest" $early
    sink_line "memory latest" $late
}
lassign [extremes $all_sinks] sink_early sink_late
lassign [extremes $all_registers] register_early register_late
puts "clock_report: skew from [plain [lindex $sink_early 0]] to [plain [lindex $sink_late 0]]"
puts "clock_report: register spread from [plain [lindex $register_early 0]] to [plain [lindex $register_late 0]]"

# ------------------------------------------------------------------------------
#  Figures against targets
# ------------------------------------------------------------------------------
# INFO lines carry figures without a target in this mode.
set failures 0
proc item {ok name value target} {
    global failures
    set verdict [dict get {1 PASS 0 FAIL info INFO} $ok]
    puts [format "%-4s %-24s %12s   %s" $verdict $name $value $target]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

set insertion   [lindex $sink_late 1]
set skew        [expr {$insertion - [lindex $sink_early 1]}]
set spread      [expr {[lindex $register_late 1] - [lindex $register_early 1]}]
set mean_spread [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]

if {$mode eq "shift"} {
    puts "clock_report: $gated_memories memory clock pins closed by scan_en"
}
item [expr {$unclocked == 0}] unclocked_sinks $unclocked "0"
item [expr {$insertion <= $max_insertion}] insertion_ns [format %.3f $insertion] "at most $max_insertion"
item [expr {$skew <= $max_skew}] skew_ns [format %.3f $skew] "at most $max_skew, memory clock pins included"
if {$mode eq "shift"} {
    item [expr {$spread <= $max_shift_spread}] register_spread_ns [format %.3f $spread] \
        "at most $max_shift_spread over the four groups"
} else {
    item info register_spread_ns [format %.3f $spread] "over the four groups"
}
item info group_mean_spread_ns [format %.3f $mean_spread] "between group means"

if {$mode eq "shift"} {
    lassign $stagger_window stagger_low stagger_high
    if {"" in $pair_staggers} {
        item 0 stagger_pair_ns - "$stagger_low to $stagger_high, each group on one clock"
    } else {
        set pair_min [tcl::mathfunc::min {*}$pair_staggers]
        set pair_max [tcl::mathfunc::max {*}$pair_staggers]
        item [expr {$pair_min >= $stagger_low && $pair_max <= $stagger_high}] stagger_pair_ns \
            [format "%.3f..%.3f" $pair_min $pair_max] "$stagger_low to $stagger_high at every pair in adjacent groups"
        item info stagger_mean_ns [format "%.3f..%.3f" [tcl::mathfunc::min {*}$mean_staggers] \
            [tcl::mathfunc::max {*}$mean_staggers]] "between group means"
    }
} else {
    # A memory clock pin must not trail its interface registers, and may
    # lead them by at most the skew budget.
    set lead_values [lmap lead $leads {lindex $lead 1}]
    set lead_min [tcl::mathfunc::min {*}$lead_values]
    set lead_max [tcl::mathfunc::max {*}$lead_values]
    item [expr {$lead_min >= 0.0 && $lead_max <= $max_skew}] macro_lead_ns \
        [format "%.3f..%.3f" $lead_min $lead_max] "0 to $max_skew at every memory clock pin"
}

if {$failures > 0} {
    puts "clock_report: $failures items failed"
    exit 1
}
puts "clock_report: all items passed"
