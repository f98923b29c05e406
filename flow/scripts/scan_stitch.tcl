# ==============================================================================
#  scan_stitch.tcl  scan chains stitched by placement
# ==============================================================================
source flow/scripts/load.tcl
source flow/scripts/clock_walk.tcl

read_stage $build_dir/3_1_global_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[[$iterm getMTerm] getName]]
        $iterm connect $net
    }
    return $net
}

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ------------------------------------------------------------------------------
#  Shift groups
# ------------------------------------------------------------------------------
# Group g is every scan flip-flop whose clock comes from the mux that selects
# scan_clk<g>, through buffers, inverters and clock gates.
proc group_registers {group} {
    set block [ord::get_db_block]
    set mux NULL
    set walk [fanout_walk [[$block findBTerm scan_clk$group] getNet] [list walk_through {^sg13g2_(buf|clkbuf)_} {}]]
    foreach iterm [lindex $walk 1] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_mux2_1" && [[$iterm getMTerm] getName] eq "A1"} {
            set mux [$iterm getInst]
            break
        }
    }
    if {$mux eq "NULL"} {
        error "scan_stitch: no clock mux on scan_clk$group"
    }

    set registers {}
    set walk [fanout_walk [[$mux findITerm X] getNet] \
                  [list walk_through {^sg13g2_(buf|clkbuf|inv|clkinv|slgcp|lgcp)_} {A CLK}]]
    foreach iterm [lindex $walk 1] {
        if {[[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers [$iterm getInst]
        }
    }
    return $registers
}

set groups {}
set total 0
for {set group 0} {$group < 4} {incr group} {
    dict set groups $group [group_registers $group]
    incr total [llength [dict get $groups $group]]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {$scan_flops != $total} {
    error "scan_stitch: $scan_flops scan flip-flops, but $total on the four group clocks"
}

# ------------------------------------------------------------------------------
#  Chains per group
# ------------------------------------------------------------------------------
# Sixteen chains of total/16, a whole number in each group. A group whose
# count misses a multiple of that length by more than the 5% balance stops
# the stage, because its border must then move in the RTL.
set chain_count 16
set chain_length [expr {double($total) / $chain_count}]
set chain_lengths {}
set chain_groups {}
dict for {group registers} $groups {
    set count [llength $registers]
    set chains [expr {max(1, round($count / $chain_length))}]
    for {set index 0} {$index < $chains} {incr index} {
        lappend chain_groups $group
        lappend chain_lengths [expr {$count / $chains + ($index < $count % $chains)}]
    }
    puts [format "scan_stitch: group %d  %5d flip-flops  %2d chains of %.1f" $group $count $chains [expr {double($count) / $chains}]]
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest  [tcl::mathfunc::max {*}$chain_lengths]
if {[llength $chain_lengths] != $chain_count || $longest > 1.05 * $shortest} {
    error "scan_stitch: [llength $chain_lengths] chains of $shortest to $longest flip-flops"
}

# ------------------------------------------------------------------------------
#  Synchronisers
# ------------------------------------------------------------------------------
# First stages by their RTL names (sync_2ff sync_q1, reset_sync stage_q1), the
# second stage as the flip-flop that the first one's Q feeds on D. Each pair
# is kept together inside a chain, so the first stage drives only the second.
set second_stage {}
foreach inst [$block getInsts] {
    if {![regexp {\.(sync|stage)_q1(\$|$)} [$inst getName]]} continue
    if {[[$inst getMaster] findMTerm SCE] eq "NULL"} continue
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
            dict set second_stage $inst [$load getInst]
        }
    }
    if {![dict exists $second_stage $inst]} {
        error "scan_stitch: no second stage after [$inst getName]"
    }
}

# ------------------------------------------------------------------------------
#  Partition and order
# ------------------------------------------------------------------------------
# Each group is cut across its longer side into compact sets of the chain
# lengths, and each set is walked in an even number of bands, so that a chain
# starts and ends on its west or south side, nearest the scan ports.
proc split_chains {items lengths} {
    if {[llength $lengths] == 1} {
        return [list $items]
    }
    set half [expr {[llength $lengths] / 2}]
    set count [tcl::mathop::+ {*}[lrange $lengths 0 $half-1]]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    concat [split_chains [lrange $sorted 0 $count-1] [lrange $lengths 0 $half-1]] \
           [split_chains [lrange $sorted $count end] [lrange $lengths $half end]]
}

proc order_chain {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$width >= $height} {
        lassign {1 2} along across
    } else {
        lassign {2 1} along across
        lassign [list $height $width] width height
    }

    # N registers in bands across a W x H box give about b W + N H / 3b of wire.
    set count [llength $items]
    set bands [expr {max(1, round(sqrt($count * $height / (3.0 * $width))))}]
    if {$bands > 1 && $bands % 2} {
        incr bands
    }

    set sorted [lsort -real -index $across $items]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set row [lsort -real -index $along [lrange $sorted [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]]
        if {$band % 2} {
            set row [lreverse $row]
        }
        lappend order {*}[lmap item $row {lindex $item 0}]
    }
    return $order
}

proc port_center {name} {
    global dbu
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {inst point} {
    lassign [center $inst] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

set chains {}
set chain 0
dict for {group registers} $groups {
    set items [lmap inst $registers {list $inst {*}[center $inst]}]
    set group_chains [llength [lsearch -all $chain_groups $group]]
    set lengths [lrange $chain_lengths $chain [expr {$chain + $group_chains - 1}]]

    # Chains are numbered from west to east inside a group.
    set sets {}
    foreach members [split_chains $items $lengths] {
        set xs [lmap item $members {lindex $item 1}]
        lappend sets [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $members]
    }
    foreach entry [lsort -real -index 0 $sets] {
        set order [order_chain [lindex $entry 1]]
        set scan_in [port_center "scan_in\[$chain\]"]
        if {[distance [lindex $order end] $scan_in] < [distance [lindex $order 0] $scan_in]} {
            set order [lreverse $order]
        }

        # Synchroniser pairs go back in order where their first stage was,
        # but never at either end.
        dict for {first second} $second_stage {
            set position [lsearch -exact $order $first]
            if {$position < 0} continue
            if {[lsearch -exact $order $second] < 0} {
                error "scan_stitch: [$first getName] and [$second getName] fell into different chains"
            }
            set order [lsearch -all -inline -not -exact $order $first]
            set order [lsearch -all -inline -not -exact $order $second]
            set position [expr {min(max($position, 1), [llength $order] - 1)}]
            set order [linsert $order $position $first $second]
        }

        lappend chains $order
        incr chain
    }
}

# ------------------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------------------
# SCD of each flip-flop moves from its own Q to the Q of the one before it.
# The scan outputs leave the shared tie-low net for the last Q of their chain.
set chain 0
foreach order $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [net_of [$inst findITerm Q]]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
    incr chain
}

# ------------------------------------------------------------------------------
#  Read capture registers
# ------------------------------------------------------------------------------
# The registers loaded straight from a macro's read data take SCE from
# test_mode alone, so they load their scan input at the capture edge as well
# and never capture the unknown macro output. The read data is followed
# through buffers: timing-driven global placement leaves some on it, and
# three capture registers behind them kept SCE on scan_en.
set test_mode [[$block findBTerm test_mode] getNet]
set capture_registers 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach output [$macro getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set pending [list [$output getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm X] getNet]
                    continue
                }
                if {[[$load getMTerm] getName] ne "D" || [[$inst getMaster] findMTerm SCE] eq "NULL"} continue
                set enable [$inst findITerm SCE]
                $enable disconnect
                $enable connect $test_mode
                incr capture_registers
            }
        }
    }
}
puts "scan_stitch: $capture_registers read capture registers with SCE on test_mode"

# ------------------------------------------------------------------------------
#  Chain report
# ------------------------------------------------------------------------------
set report [open $build_dir/scan_chains.txt w]
puts $report "Scan chains of fdn_core, generated by flow/scripts/scan_stitch.tcl"
puts $report ""
puts $report [format "%-6s %-6s %-7s %-12s %-12s" chain group length wire_um capture]
set chain 0
set lines {}
foreach order $chains {
    set wire 0.0
    set point [port_center "scan_in\[$chain\]"]
    set captures 0
    foreach inst $order {
        set wire [expr {$wire + [distance $inst $point]}]
        set point [center $inst]
        if {[[[$inst findITerm SCE] getNet] getName] eq [$test_mode getName]} {
            incr captures
        }
    }
    lassign [port_center "scan_out\[$chain\]"] x y
    set wire [expr {$wire + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    set line [format "%-6d %-6d %-7d %-12.0f %-12d" $chain [lindex $chain_groups $chain] [llength $order] $wire $captures]
    puts $report $line
    puts "scan_stitch: $line"
    incr chain
}

set chain 0
foreach order $chains {
    puts $report ""
    puts $report "chain $chain group [lindex $chain_groups $chain] length [llength $order]: scan_in\[$chain\] to scan_out\[$chain\]"
    set position 0
    foreach inst $order {
        lassign [center $inst] x y
        puts $report [format "%5d  %9.2f %9.2f  %s" $position $x $y [$inst getName]]
        incr position
    }
    incr chain
}
close $report

write_db $build_dir/3_1_scan_stitch.odb
