# ==============================================================================
#  check_chains.tcl  scan chains against group and balance targets
# ==============================================================================
# Run from the project root: openroad -exit -no_init scripts/check_chains.tcl
# CHECK_ODB names the database (default build/flow/3_place.odb) and
# CHECK_SDC the shift constraints that hold the chain-to-group map.

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database  [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
set shift_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/fdn_core_shift.sdc"}]

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------
set target_chains  16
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
read_db $database
set block [ord::get_db_block]

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SCD] ne "NULL"}
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]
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
#  Shift groups
# ------------------------------------------------------------------------------
# Group g: the flip-flops clocked through the mux that selects scan_clk<g>.
set group_of {}
for {set group 0} {$group < 4} {incr group} {
    set mux NULL
    foreach {kind load} [concat {*}[loads_of [[$block findBTerm scan_clk$group] getNet]]] {
        if {$kind eq "pin" && [[$load getMTerm] getName] eq "A1"
            && [[[$load getInst] getMaster] getName] eq "sg13g2_mux2_1"} {
            set mux [$load getInst]
        }
    }
    if {$mux eq "NULL"} {
        error "check_chains: no clock mux on scan_clk$group"
    }
    set pending [list [[$mux findITerm X] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "CLK"} {
                dict set group_of $inst $group
            } elseif {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv|slgcp|lgcp)_} [[$inst getMaster] getName]] && $pin in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
    }
}
item [expr {[dict size $group_of] == [llength $scan_flops]}] groups \
    "[dict size $group_of] of [llength $scan_flops] scan flip-flops on a group clock"

# Chain-to-group map of the shift constraints
set sdc_text [read [open $shift_sdc]]
if {![regexp -line {^\s*set\s+chain_groups\s+\{([0-9 ]+)\}} $sdc_text -> sdc_groups]} {
    error "check_chains: no chain_groups in $shift_sdc"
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
set lengths {}
set chain_groups {}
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
            set end "a loop at [$inst getName]"
            break
        }
        dict set visited $inst $chain
        lappend order $inst
        set net [[$inst findITerm Q] getNet]
    }

    set groups [lsort -unique [lmap inst $order {expr {[dict exists $group_of $inst] ? [dict get $group_of $inst] : "none"}}]]
    set expected [lindex $sdc_groups $chain]
    lappend lengths [llength $order]
    lappend chain_groups $groups

    item [expr {$end eq "scan_out\[$chain\]"}] chain_$chain "[llength $order] flip-flops, scan_in\[$chain\] to $end"
    item [expr {[llength $groups] == 1 && $groups eq $expected}] group_$chain \
        "group $groups, shift constraints give $expected"

    set ends {}
    foreach inst [list [lindex $order 0] [lindex $order end]] {
        if {$inst ne "" && [dict exists $synchronisers $inst]} {
            lappend ends "[$inst getName] ([dict get $synchronisers $inst])"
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
        lappend missing [$inst getName]
    }
}
item [expr {![llength $missing]}] coverage \
    "[dict size $visited] of [llength $scan_flops] scan flip-flops in chains[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
item [expr {$shortest > 0 && $longest <= (1.0 + $target_balance) * $shortest}] balance \
    [format "lengths %d to %d, spread %.2f %% of the shortest" $shortest $longest \
        [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]]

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
                lappend loose [[$load getInst] getName]
            }
        }
    }
}
item [expr {$captures > 0 && ![llength $loose] && [dict size $test_mode_pins] == $captures}] capture_enable \
    "$captures read capture registers, [llength $loose] without SCE on test_mode, [dict size $test_mode_pins] SCE pins on test_mode"

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_chains: $failures items failed"
    exit 1
}
puts "check_chains: all items passed"
