# ==============================================================================
#  check_chains.tcl  scan chains against group and balance targets
# ==============================================================================
# Run from the project root: openroad -exit -no_init scripts/check_chains.tcl
# CHECK_ODB names the database (default build/flow/3_place.odb) and
# CHECK_SDC the shift constraints that hold the chain-to-group map. The chain
# and group tables go to CHECK_REPORT (default build/check_chains/groups.rpt),
# and to CHECK_RST as reStructuredText when that is set, with CHECK_RUN
# naming the run that built the database.

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database  [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
set shift_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/fdn_core_shift.sdc"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/check_chains/groups.rpt"}]
set rst_file  [expr {[info exists ::env(CHECK_RST)] ? $::env(CHECK_RST) : ""}]

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------
set target_chains  16
set target_groups  4
set target_balance 0.05

set failures 0
proc item {ok name detail} {
    global failures
    puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Any error below stops the script with a non-zero exit, so a check that
# cannot run never passes.
if {![file readable $database] || ![file readable $shift_sdc]} {
    error "check_chains: cannot read $database or $shift_sdc"
}
if {$rst_file ne "" && ![info exists ::env(CHECK_RUN)]} {
    error "check_chains: CHECK_RST needs CHECK_RUN, the run that built $database"
}
read_db $database
set block [ord::get_db_block]

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SCD] ne "NULL"}
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]
}

# Input of a cell that passes a clock on: buffers and inverters on A, clock
# gates on CLK. Empty for any other cell.
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} $master]} {
        return [$inst findITerm A]
    }
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
        return [$inst findITerm CLK]
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc plain {name} {
    string map {\\ {}} $name
}

# Loads of a net, seen through buffers, as {pin ITERM} or {port BTERM}.
proc loads_of {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend loads [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port $bterm]
            }
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
#  Group clock muxes
# ------------------------------------------------------------------------------
# g_clk[g].u_clk_mux.u_mux drives group g's tree and selects scan_clk<g> on A1
# in test_mode.
set mux_group {}
foreach inst [$block getInsts] {
    if {[regexp {^g_clk\\?\[([0-9]+)\\?\]\.u_clk_mux\.u_mux$} [$inst getName] -> group]} {
        dict set mux_group $inst $group
    }
}
set mux_of {}
dict for {mux group} $mux_group {
    dict set mux_of $group $mux
}
if {[dict size $mux_of] != $target_groups || [lsort -integer [dict keys $mux_of]] ne {0 1 2 3}} {
    error "check_chains: group clock muxes found for groups [lsort [dict keys $mux_of]]"
}

# Root of the clock on a net: {mux GROUP} at a group mux, else {port NAME} or
# {cell NAME} where the climb through clock cells stops.
set root_of {}
proc clock_root {net} {
    global root_of mux_group
    set climbed {}
    while {![dict exists $root_of $net]} {
        lappend climbed $net
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            set root [list port [expr {[llength $ports] ? [join $ports ,] : "none"}]]
            break
        }
        set inst [$driver getInst]
        if {[dict exists $mux_group $inst]} {
            set root [list mux [dict get $mux_group $inst]]
            break
        }
        set input [clock_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            set root [list cell [plain [$inst getName]]]
            break
        }
        set net [$input getNet]
    }
    if {[dict exists $root_of $net]} {
        set root [dict get $root_of $net]
    }
    foreach step $climbed {
        dict set root_of $step $root
    }
    return $root
}

for {set group 0} {$group < $target_groups} {incr group} {
    set select [[dict get $mux_of $group] findITerm A1]
    set source none
    if {[$select getNet] ne "NULL"} {
        lassign [clock_root [$select getNet]] kind source
    }
    item [expr {$source eq "scan_clk$group"}] mux_$group \
        "[plain [[dict get $mux_of $group] getName]] takes $source on A1"
}

# ------------------------------------------------------------------------------
#  Shift groups
# ------------------------------------------------------------------------------
# The group of a flip-flop is found from its CLK pin upwards, through buffers,
# inverters and clock gates, to the group mux that drives it.
set scan_flops {}
set other_flops {}
set group_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [clock_input $inst] ne ""} continue
    set clock [$inst findITerm CLK]
    set root {port none}
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set root [clock_root [$clock getNet]]
    }
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
        dict set group_of $inst [expr {[lindex $root 0] eq "mux" ? [lindex $root 1] : "none"}]
    } else {
        lappend other_flops [list $inst $root]
    }
}
set unclocked [lmap inst $scan_flops {expr {[dict get $group_of $inst] eq "none" ? [plain [$inst getName]] : [continue]}}]
item [expr {![llength $unclocked]}] groups \
    "[expr {[llength $scan_flops] - [llength $unclocked]}] of [llength $scan_flops] scan flip-flops clocked from a group mux[expr {[llength $unclocked] ? ", not [lrange $unclocked 0 2]" : ""}]"

# Chain-to-group map of the shift constraints
set sdc_text [read [open $shift_sdc]]
if {![regexp -line {^\s*set\s+chain_groups\s+\{([0-9 ]+)\}} $sdc_text -> sdc_groups]} {
    error "check_chains: no chain_groups in $shift_sdc"
}
if {[llength $sdc_groups] != $target_chains} {
    error "check_chains: chain_groups in $shift_sdc has [llength $sdc_groups] entries"
}

# ------------------------------------------------------------------------------
#  Synchronisers
# ------------------------------------------------------------------------------
# First stages by name (sync_2ff sync_q1, reset_sync stage_q1), second stages
# as the flip-flops that they feed on D.
set synchronisers {}
foreach inst $scan_flops {
    if {![regexp {\.(sync|stage)_q1(\$|$)} [$inst getName]]} continue
    dict set synchronisers $inst "first stage"
    foreach {kind load} [concat {*}[loads_of [[$inst findITerm Q] getNet]]] {
        if {$kind eq "pin" && [[$load getMTerm] getName] eq "D"} {
            dict set synchronisers [$load getInst] "second stage"
        }
    }
}

# ------------------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------------------
# Each chain is traced from scan_in[i] through SCD and Q, past buffers, until
# it reaches a scan output. Every step must have exactly one successor.
set visited {}
set chains {}
set chain_ends {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set order {}
    set end ""
    while {$net ne "NULL"} {
        set next {}
        foreach {kind load} [concat {*}[loads_of $net]] {
            if {$kind eq "port" && [string match scan_out* [$load getName]]} {
                lappend next [list port $load]
            } elseif {$kind eq "pin" && [[$load getMTerm] getName] eq "SCD"} {
                lappend next [list pin $load]
            }
        }
        if {[llength $next] != 1} {
            set end "[llength $next] successors after [llength $order] flip-flops"
            break
        }
        lassign [lindex $next 0] kind next
        if {$kind eq "port"} {
            set end [$next getName]
            break
        }
        set inst [$next getInst]
        if {[dict exists $visited $inst]} {
            set end "a loop at [plain [$inst getName]]"
            break
        }
        dict set visited $inst $chain
        lappend order $inst
        set net [[$inst findITerm Q] getNet]
    }
    lappend chains $order
    lappend chain_ends $end
    item [expr {$end eq "scan_out\[$chain\]"}] chain_$chain "[llength $order] flip-flops, scan_in\[$chain\] to $end"

    # Every element must be clocked from the mux of its chain's group.
    set expected [lindex $sdc_groups $chain]
    set strays [lmap inst $order {expr {[dict get $group_of $inst] ne $expected ? $inst : [continue]}}]
    set detail "[expr {[llength $order] - [llength $strays]}] of [llength $order] on the group $expected mux"
    foreach inst [lrange $strays 0 2] {
        append detail ", [plain [$inst getName]] (position [lsearch -exact $order $inst]) on group [dict get $group_of $inst]"
    }
    item [expr {[llength $order] > 0 && ![llength $strays]}] group_$chain $detail

    set ends {}
    foreach inst [list [lindex $order 0] [lindex $order end]] {
        if {$inst ne "" && [dict exists $synchronisers $inst]} {
            lappend ends "[plain [$inst getName]] ([dict get $synchronisers $inst])"
        }
    }
    item [expr {![llength $ends]}] ends_$chain [expr {[llength $ends] ? [join $ends {, }] : "no synchroniser stage at either end"}]
}

# ------------------------------------------------------------------------------
#  Coverage and balance
# ------------------------------------------------------------------------------
set missing {}
foreach inst $scan_flops {
    if {![dict exists $visited $inst]} {
        lappend missing [plain [$inst getName]]
    }
}
item [expr {![llength $missing]}] coverage \
    "[dict size $visited] of [llength $scan_flops] scan flip-flops in chains[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"

set lengths [lmap order $chains {llength $order}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
item [expr {$shortest > 0 && $longest <= (1.0 + $target_balance) * $shortest}] balance \
    [format "lengths %d to %d, spread %.2f %% of the shortest" $shortest $longest \
        [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]]

# ------------------------------------------------------------------------------
#  Group counts
# ------------------------------------------------------------------------------
# Each group's tree is walked down from its mux, through buffers, inverters
# and clock gates, and its flip-flops counted. The count must equal the sum
# of the lengths of the group's chains.
set group_rows {}
set total_flops [llength $scan_flops]
for {set group 0} {$group < $target_groups} {incr group} {
    set under {}
    set memories {}
    set pending [list [[[dict get $mux_of $group] findITerm X] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set input [clock_input $inst]
            if {$input ne "" && [[$input getMTerm] getName] eq [[$iterm getMTerm] getName]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isBlock]} {
                dict set memories $inst 1
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set under $inst 1
            }
        }
    }

    set chain_list [lsearch -all $sdc_groups $group]
    set chain_sum 0
    foreach chain $chain_list {
        incr chain_sum [llength [lindex $chains $chain]]
    }
    set outside {}
    set foreign 0
    foreach inst [dict keys $under] {
        if {![dict exists $visited $inst]} {
            lappend outside [plain [$inst getName]]
        } elseif {[lindex $sdc_groups [dict get $visited $inst]] != $group} {
            incr foreign
        }
    }
    item [expr {[dict size $under] == $chain_sum && !$foreign && ![llength $outside]}] count_$group \
        "[dict size $under] flip-flops under the group $group mux, $chain_sum in chains [join $chain_list ,], $foreign in other groups' chains, [llength $outside] outside the chains[expr {[llength $outside] ? " ([lrange $outside 0 2])" : ""}]"
    lappend group_rows [list $group [llength $chain_list] $chain_sum [dict size $under] [llength $outside] [dict size $memories]]
}

# Flip-flops without a scan input
set other_roots {}
foreach entry $other_flops {
    lassign $entry inst root
    dict incr other_roots [join $root " "]
}
set other_detail [join [lmap {root count} $other_roots {string cat "$count on $root"}] ", "]
item [expr {![llength [lsearch -all [dict keys $other_roots] {mux *}]]}] other_flops \
    "[llength $other_flops] flip-flops without a scan input[expr {[llength $other_flops] ? ": $other_detail" : ""}]"

# ------------------------------------------------------------------------------
#  Read capture registers
# ------------------------------------------------------------------------------
# Registers loaded from a macro's read data take SCE from test_mode alone.
set test_mode_pins {}
foreach {kind load} [concat {*}[loads_of [[$block findBTerm test_mode] getNet]]] {
    if {$kind eq "pin" && [[$load getMTerm] getName] eq "SCE"} {
        dict set test_mode_pins [$load getInst] 1
    }
}
set captures 0
set loose {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach output [$macro getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach {kind load} [concat {*}[loads_of [$output getNet]]] {
            if {$kind ne "pin" || [[$load getMTerm] getName] ne "D" || ![is_scan_flop [$load getInst]]} continue
            incr captures
            if {![dict exists $test_mode_pins [$load getInst]]} {
                lappend loose [plain [[$load getInst] getName]]
            }
        }
    }
}
item [expr {$captures > 0 && ![llength $loose] && [dict size $test_mode_pins] == $captures}] capture_enable \
    "$captures read capture registers, [llength $loose] without SCE on test_mode, [dict size $test_mode_pins] SCE pins on test_mode"

# ------------------------------------------------------------------------------
#  Chain and group tables
# ------------------------------------------------------------------------------
set chain_header {Chain Group Length "Scan input" "Scan output" "First flip-flop" "Last flip-flop"}
set chain_rows {}
set chain 0
foreach order $chains end $chain_ends {
    set first [expr {[llength $order] ? [plain [[lindex $order 0] getName]] : "none"}]
    set last  [expr {[llength $order] ? [plain [[lindex $order end] getName]] : "none"}]
    lappend chain_rows [list $chain [lindex $sdc_groups $chain] [llength $order] "scan_in\[$chain\]" $end $first $last]
    incr chain
}

set group_header {Group Chains Flip-flops Share "Under the mux" "Outside the chains" Memories}
set group_table {}
foreach row $group_rows {
    lassign $row group chain_count chain_sum under outside memories
    set share [format "%.1f %%" [expr {$total_flops ? 100.0 * $chain_sum / $total_flops : 0.0}]]
    lappend group_table [list $group $chain_count [format %d $chain_sum] $share $under $outside $memories]
}
lappend group_table [list all [llength $chains] [tcl::mathop::+ {*}$lengths] "100.0 %" \
    [tcl::mathop::+ {*}[lmap row $group_rows {lindex $row 3}]] \
    [tcl::mathop::+ {*}[lmap row $group_rows {lindex $row 4}]] \
    [tcl::mathop::+ {*}[lmap row $group_rows {lindex $row 5}]]]

# Plain columns for the report, a simple table for reStructuredText, where
# names are set as literals because of their underscores and backslashes.
proc table_lines {header rows style} {
    if {$style eq "rst"} {
        set rows [lmap row $rows {lmap cell $row {expr {[regexp {[$_\\]} $cell] ? "``$cell``" : $cell}}}]
    }
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {string cat "%-" $width s}] "  "]
    set lines {}
    if {$style eq "rst"} {
        lappend lines $rule
    }
    lappend lines [string trimright [format $format {*}$header]]
    lappend lines [expr {$style eq "rst" ? $rule : [string map {= -} $rule]}]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    if {$style eq "rst"} {
        lappend lines $rule
    }
    return $lines
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Scan chains and shift groups of $database, by scripts/check_chains.tcl"
puts $report ""
puts $report [join [table_lines $chain_header $chain_rows text] \n]
puts $report ""
puts $report [join [table_lines $group_header $group_table text] \n]
puts $report ""
puts $report "Flip-flops without a scan input: [llength $other_flops][expr {[llength $other_flops] ? ", $other_detail" : ""}]"
close $report
puts "check_chains: tables written to $report_file"

# The document is written from a database that passed every item only.
if {$rst_file ne "" && $failures == 0} {
    set roots [lmap root [dict keys $other_roots] {lindex $root 1}]
    if {[dict size $other_roots] > 1} {
        set roots [join [lmap {root count} $other_roots {string cat [lindex $root 1] " ($count)"}] ", "]
    }
    set flop_total [regsub {(\d)(\d{3})$} $total_flops {\1,\2}]
    set lines [list \
        ".. Generated by scripts/check_chains.tcl from $database ($::env(CHECK_RUN)). Edit the script, not this file." \
        ".. ======================================================================" \
        ".. [file tail $rst_file]" \
        ".. Scan chains and shift groups of the stitched design" \
        ".. ======================================================================" \
        "" \
        "=====================" \
        "fdn_core Scan Groups" \
        "=====================" \
        "" \
        "1. Chains" \
        "=========" \
        "" \
        "The chains of the stitched database are listed below. The first flip-flop" \
        "takes the scan input on SCD and the last one drives the scan output. Every" \
        "flip-flop of a chain is clocked from its group's mux" \
        "(``g_clk\[g\].u_clk_mux.u_mux``), traced from its clock pin up the tree." \
        "" \
        {*}[table_lines $chain_header $chain_rows rst] \
        "" \
        "2. Groups" \
        "=========" \
        "" \
        "The groups are listed below. A group's flip-flop count is the sum of its" \
        "chains and equals the count of flip-flops under its mux, found by walking" \
        "the tree down. The share is of all $flop_total scan flip-flops, so it is the" \
        "share that switches on the group's shift edge. Memories counts the macros" \
        "whose clock the group's tree carries." \
        "" \
        {*}[table_lines $group_header $group_table rst] \
        ""]
    if {[llength $other_flops]} {
        lappend lines \
            "The [llength $other_flops] flip-flops without a scan input are clocked from $roots" \
            "and lie under no group mux." \
            ""
    }
    set document [open $rst_file w]
    puts -nonewline $document [join $lines \n]
    close $document
    puts "check_chains: tables written to $rst_file"
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
if {$failures > 0} {
    if {$rst_file ne ""} {
        puts "check_chains: $rst_file not written"
    }
    puts "check_chains: $failures items failed"
    exit 1
}
puts "check_chains: all items passed"
