# ==============================================================================
#  edit.tcl  release 1.1 netlist edit and placement on release 1.0
# ==============================================================================
# Reads release 1.0's final database and the cones that eco/cone.py took from
# the patched synthesis, adds the cones' gates and the MUTE flip-flops, moves
# the changed register pins to them, places every new cell on free sites and
# writes the edited database with the list of nets that must be routed.
source flow/scripts/load.tcl
source flow/scripts/clock_walk.tcl
source flow/scripts/corner_parasitics.tcl

set start_odb  $::env(ECO_START)
set cone_file  $::env(ECO_CONES)
set eco_dir    $::env(ECO_DIR)

read_stage $start_odb
source $cone_file

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\[ [ \\] ]} $name
}

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The net a pin takes through buffers
proc source_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "eco: no master $name"
    }
    return $found
}

# Registers and macros of the start database by the name before their
# synthesis suffix
set by_base [dict create]
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set base [lindex [split [plain_name [$inst getName]] "$"] 0]
        if {[dict exists $by_base $base]} {
            error "eco: two registers named $base"
        }
        dict set by_base $base $inst
    }
}

# Pins of each signal net of the start database, so that the loads that
# the edit adds to a net are known.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return $pins
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set start_pins [$net getName] [net_pins $net]
}

set new_nets     {}
set changed_nets [dict create]
set added_cells  {}
set serial       0

proc new_net {hint} {
    global block new_nets serial
    incr serial
    regsub -all {[^A-Za-z0-9]+} $hint _ clean
    set net [odb::dbNet_create $block "eco_${serial}_[string trim $clean _]"]
    lappend new_nets $net
    return $net
}

proc new_cell {hint cell} {
    global block added_cells serial
    incr serial
    regsub -all {[^A-Za-z0-9]+} $hint _ clean
    set inst [odb::dbInst_create $block [master $cell] "eco_${serial}_[string trim $clean _]"]
    lappend added_cells $inst
    return $inst
}

proc mark_changed {net} {
    global changed_nets
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
    }
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$net getName]} return
        mark_changed $old
        $iterm disconnect
    }
    $iterm connect $net
    mark_changed $net
}

# ------------------------------------------------------------------------------
#  Clock leaves
# ------------------------------------------------------------------------------
# The MUTE flip-flops are clocked as SLOT_EN is, from a leaf of the same
# ungated branch. A leaf qualifies when it clocks registers only, none of them
# a port register, has fanout room under the Liberty limit of 8, lies within
# leaf_reach of the flip-flop's SLOT_EN, and arrives early enough that the
# added pins cannot make it the latest: its latest register at least
# leaf_margin before the block's latest in func mode at slow, on release
# 1.0's extraction. Release 1.0 leaves 0.021 ns of skew and 0.031 ns of shift
# spread, and eight added pins on one leaf were estimated at 0.03 to 0.05 ns.
set leaf_reach  150.0
set leaf_margin 0.10

set_layer_parasitics
set ::clock_tree_built 1
# A trial on an unrouted database gives no extraction, and takes placement
# estimates instead.
if {$::env(ECO_SPEF) ne ""} {
    read_corner_parasitics $::env(ECO_SPEF)
    read_constraints
} else {
    read_constraints
    estimate_parasitics -placement
}

set block_latest -1e9
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set block_latest [expr {max($block_latest, [get_property $pin arrival_max_rise])}]
}

proc is_port_register {inst} {
    foreach pin {D Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [source_net [$iterm getNet]]
        if {[llength [$net getBTerms]]} { return 1 }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[$other isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]
                && [llength [[[$cell findITerm X] getNet] getBTerms]]} {
                return 1
            }
        }
    }
    return 0
}

proc leaf_latest {net} {
    set latest -1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc leaf_candidates {reference} {
    global block dbu leaf_reach leaf_margin block_latest
    set root [[branch_root [[$reference findITerm CLK] getNet]] getName]
    lassign [center $reference] x y
    set found {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads] || [llength $loads] >= 8} continue
        # The tree builder's dummy loads (clkload*) count as loads.
        set plain 1
        foreach iterm $loads {
            set cell [$iterm getInst]
            if {[string match clkload* [$cell getName]]} continue
            if {![[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]
                || [[$iterm getMTerm] getName] ne "CLK" || [is_port_register $cell]} {
                set plain 0
                break
            }
        }
        if {!$plain} continue
        lassign [center [$driver getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > $leaf_reach} continue
        if {[[branch_root $net] getName] ne $root} continue
        set latest [leaf_latest $net]
        if {$latest > $block_latest - $leaf_margin} continue
        lappend found [list $distance $net [llength $loads] $latest]
    }
    return [lsort -real -index 0 $found]
}

# The nearest net within leaf_reach that carries the same signal to the same
# pin of a register as the reference register's does, with fanout room
proc leaf_with_room {reference pin} {
    global block leaf_reach leaf_use
    set signal [[source_net [[$reference findITerm $pin] getNet]] getName]
    lassign [center $reference] x y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$inst getMaster] isSequential]} continue
        lassign [center $inst] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance > $leaf_reach || $distance >= $best_distance} continue
        set net [$iterm getNet]
        set used [expr {[dict exists $leaf_use [$net getName]] ? [dict get $leaf_use [$net getName]] : 0}]
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        if {$loads + $used >= 8} continue
        if {[[source_net $net] getName] ne $signal} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        error "eco: no $pin net with room near [$reference getName]"
    }
    return $best
}

# ------------------------------------------------------------------------------
#  New registers
# ------------------------------------------------------------------------------
# Each MUTE flip-flop takes reset and scan enable from the SLOT_EN flip-flop
# of its slot, and its clock from the nearest qualifying leaf.
set new_registers [dict create]
set leaf_use [dict create]
foreach entry $cone_new_registers {
    lassign $entry base full cell
    if {![regexp {^u_ain_rx\.mute\[([0-7])\]$} $base -> slot]} {
        error "eco: unexpected new register $base"
    }
    set reference [dict get $by_base "u_ain_rx.slot_en\[$slot\]"]
    set leaf ""
    foreach candidate [leaf_candidates $reference] {
        lassign $candidate distance net loads latest
        set used [expr {[dict exists $leaf_use [$net getName]] ? [dict get $leaf_use [$net getName]] : 0}]
        if {$loads + $used < 8} {
            set leaf $net
            dict incr leaf_use [$net getName]
            puts [format "eco: %s on %s, %.0f um, %d loads, latest register %.3f ns (block %.3f ns)" \
                $base [$net getName] $distance $loads $latest $block_latest]
            break
        }
    }
    if {$leaf eq ""} {
        error "eco: no clock leaf qualifies for $base"
    }
    set inst [odb::dbInst_create $block [master sg13g2_sdfrbp_1] [odb_name $full]]
    lappend added_cells $inst
    [$inst findITerm CLK] connect $leaf
    mark_changed $leaf
    foreach pin {RESET_B SCE} {
        set net [leaf_with_room $reference $pin]
        [$inst findITerm $pin] connect $net
        dict incr leaf_use [$net getName]
        mark_changed $net
    }
    set q [new_net "mute_$slot"]
    [$inst findITerm Q] connect $q
    dict set new_registers $base $inst
    dict set by_base $base $inst
}

# ------------------------------------------------------------------------------
#  Cones
# ------------------------------------------------------------------------------
proc boundary_net {what} {
    global by_base block
    lassign $what kind name pin
    switch $kind {
        register - macro {
            if {![dict exists $by_base $name]} {
                error "eco: no register or macro $name in the start database"
            }
            set iterm [[dict get $by_base $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
        net {
            set net [$block findNet [odb_name $name]]
            if {$net eq "NULL"} {
                error "eco: no net $name in the start database"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [odb_name $name]]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            return [$bterm getNet]
        }
        const {
            set tie [new_cell "tie_$name" [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set net [new_net "tie_$name"]
            [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
            return $net
        }
    }
    error "eco: unknown boundary $what"
}

set boundary [dict create]
foreach entry $cone_boundary {
    lassign $entry net what
    if {[lindex $what 0] ne "const"} {
        dict set boundary $net [boundary_net $what]
    } else {
        dict set boundary $net $what
    }
}

set cone_nets [dict create]
foreach entry $cone_gates {
    lassign $entry name cell pin net inputs
    dict set cone_nets $net [new_net $net]
}

proc cone_net {name} {
    global cone_nets boundary
    if {[dict exists $cone_nets $name]} {
        return [dict get $cone_nets $name]
    }
    set found [dict get $boundary $name]
    if {[lindex $found 0] eq "const"} {
        return [boundary_net $found]
    }
    return $found
}

foreach entry $cone_gates {
    lassign $entry name cell pin net inputs
    set inst [new_cell $name $cell]
    [$inst findITerm $pin] connect [dict get $cone_nets $net]
    dict for {input source} $inputs {
        set other [cone_net $source]
        [$inst findITerm $input] connect $other
        mark_changed $other
    }
}


# Loads at the end of a net's buffers
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
            lappend loads {*}[buffered_loads [[$cell findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The cone's own net for NAME gives way to NET, an existing or head net
proc retire_cone_net {name wanted net} {
    global new_nets cone_nets
    odb::dbNet_destroy $wanted
    set new_nets [lsearch -all -inline -not -exact $new_nets $wanted]
    dict set cone_nets $name $net
}

set wanted_pins [dict create]
foreach entry $cone_roots {
    lassign $entry base pin net
    if {![dict exists $by_base $base]} {
        error "eco: no register $base"
    }
    dict lappend wanted_pins $net [[dict get $by_base $base] findITerm $pin]
}

# Where every load behind a register output moves to one new gate that reads
# that output (a register's data gated on its way to the same loads), the
# gate is put in front of the output's net instead, so that the net keeps
# its buffers and its loads keep their pins.
set moved 0
set redriven 0
dict for {net iterms} $wanted_pins {
    set wanted [cone_net $net]
    if {[dict exists $cone_nets $net]} {
        set sources [lsort -unique [lmap iterm $iterms {
            expr {[$iterm getNet] eq "NULL" ? "" : [[source_net [$iterm getNet]] getName]}
        }]]
        set driver [$wanted getFirstOutput]
        set source [expr {[llength $sources] == 1 && $sources ne "" ? [$block findNet [lindex $sources 0]] : "NULL"}]
        if {$source ne "NULL" && $driver ne "NULL"} {
            set gate [$driver getInst]
            set input NULL
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq $source} {
                    set input $iterm
                }
            }
            # Scan data keeps the register's own output.
            set scan {}
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                    lappend scan $iterm
                }
            }
            set behind {}
            foreach iterm [buffered_loads $source] {
                if {$iterm ne $input && $iterm ni $scan} {
                    lappend behind $iterm
                }
            }
            # Or in front of the one buffer of the net's tree that leads to
            # those loads alone, where scan data or hold buffers branch off
            # before it.
            set head_buffer NULL
            if {$input ne "NULL" && [lsort $behind] ne [lsort $iterms]} {
                set pending [list $source]
                while {[llength $pending] && $head_buffer eq "NULL"} {
                    set here [lindex $pending 0]
                    set pending [lrange $pending 1 end]
                    foreach iterm [$here getITerms] {
                        set cell [$iterm getInst]
                        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} continue
                        set output [[$cell findITerm X] getNet]
                        if {[lsort [buffered_loads $output]] eq [lsort $iterms]} {
                            set head_buffer $cell
                            break
                        }
                        lappend pending $output
                    }
                }
            }
            if {$head_buffer ne "NULL"} {
                set feed [[$head_buffer findITerm A] getNet]
                set head [new_net "[$source getName]_gated"]
                [$head_buffer findITerm A] disconnect
                [$head_buffer findITerm A] connect $head
                $input disconnect
                $input connect $feed
                $driver disconnect
                $driver connect $head
                mark_changed $feed
                retire_cone_net $net $wanted $head
                incr redriven
                continue
            }
            if {$input ne "NULL" && [lsort $behind] eq [lsort $iterms]} {
                set output [$source getFirstOutput]
                set head [new_net "[$source getName]_head"]
                $output disconnect
                $output connect $head
                foreach iterm $scan {
                    $iterm disconnect
                    $iterm connect $head
                }
                $input disconnect
                $input connect $head
                $driver disconnect
                $driver connect $source
                mark_changed $source
                retire_cone_net $net $wanted $source
                incr redriven
                continue
            }
        }
    }
    foreach iterm $iterms {
        set now [$iterm getNet]
        if {$now ne "NULL" && [[source_net $now] getName] eq [$wanted getName]} continue
        move_pin $iterm $wanted
        incr moved
    }
}
puts "eco: $redriven register outputs gated in front of their nets"
puts "eco: [llength $added_cells] cells added, $moved register pins moved"

# ------------------------------------------------------------------------------
#  Cells left without loads
# ------------------------------------------------------------------------------
# Only the drivers of nets that the edit changed are looked at, so that the
# tree builder's dummy loads and other cells without loads stay.
set removed {}
set again 1
while {$again} {
    set again 0
    foreach name [dict keys $changed_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
        if {$loaded} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set cell [$inst getMaster]
        if {[$cell isSequential] || [$cell isBlock] || [lsearch -exact $added_cells $inst] >= 0} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set busy 1
            }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            mark_changed [$iterm getNet]
        }
        lappend removed "[$inst getName] [$cell getName]"
        odb::dbInst_destroy $inst
        set again 1
    }
}
# Nets left without a pin go, and are listed for the route comparison.
set removed_nets {}
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset changed_nets $name
        lappend removed_nets $name
        odb::dbNet_destroy $net
    }
}
set channel [open $eco_dir/eco_removed_nets.txt w]
foreach name [lsort $removed_nets] {
    puts $channel $name
}
close $channel
puts "eco: [llength $removed] cells removed without loads"
foreach line $removed {
    puts "eco:   removed $line"
}
puts "eco: [llength $removed_nets] nets removed with them, listed in $eco_dir/eco_removed_nets.txt"

# ------------------------------------------------------------------------------
#  Scan chain
# ------------------------------------------------------------------------------
# The MUTE flip-flops join the shortest chain of shift group 3, the group of
# ain_rx, after the element of that chain nearest to them.
proc chain_members {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
        set next NULL
        set pending [list $net]
        while {[llength $pending] && $next eq "NULL"} {
            set here [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$here getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next $cell
                } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
                    lappend pending [[$cell findITerm X] getNet]
                }
            }
        }
        if {$next eq "NULL"} break
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    if {![llength $members]} {
        error "eco: scan_in\[$index\] reaches no scan flip-flop"
    }
    return $members
}


# Shift group of a register: the index of the clock mux above it, through
# buffers, inverters and clock gates
proc shift_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: clock of [$inst getName] has no driver"
        }
        set cell [$driver getInst]
        if {[regexp {g_clk\\\[([0-3])\\\]\.u_clk_mux} [$cell getName] -> group]} {
            return $group
        }
        set input NULL
        foreach pin {A CLK} {
            set found [$cell findITerm $pin]
            if {$found ne "NULL" && [$found getNet] ne "NULL"} {
                set input $found
                break
            }
        }
        if {$input eq "NULL"} {
            error "eco: clock of [$inst getName] passes [$cell getName]"
        }
        set net [$input getNet]
    }
}

set chains [dict create]
set shortest ""
for {set index 0} {$index < 16} {incr index} {
    set members [chain_members $index]
    if {[shift_group [lindex $members 0]] != 3} continue
    dict set chains $index $members
    if {$shortest eq "" || [llength $members] < [llength [dict get $chains $shortest]]} {
        set shortest $index
    }
}
if {$shortest eq ""} {
    error "eco: no chain of shift group 3"
}
set members [dict get $chains $shortest]
puts "eco: group 3 chains [lsort -integer [dict keys $chains]], shortest $shortest with [llength $members] flip-flops"

set mean_x 0.0
set mean_y 0.0
dict for {base inst} $new_registers {
    lassign [center [dict get $by_base [string map {mute slot_en} $base]]] x y
    set mean_x [expr {$mean_x + $x / [dict size $new_registers]}]
    set mean_y [expr {$mean_y + $y / [dict size $new_registers]}]
}
set after ""
set best 1e12
foreach inst $members {
    lassign [center $inst] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $best} {
        set best $distance
        set after $inst
    }
}
set position [lsearch $members $after]
puts "eco: MUTE flip-flops enter chain $shortest after [$after getName] (position $position, [format %.0f $best] um away)"

# The element after the insertion point, or the chain's scan output
set previous [[$after findITerm Q] getNet]
set follower [expr {$position + 1 < [llength $members] ? [[lindex $members $position+1] findITerm SCD] : "NULL"}]
foreach base [lsort -dictionary [dict keys $new_registers]] {
    set inst [dict get $new_registers $base]
    [$inst findITerm SCD] connect $previous
    mark_changed $previous
    set previous [[$inst findITerm Q] getNet]
}
if {$follower ne "NULL"} {
    move_pin $follower $previous
} else {
    set scan_out [$block findBTerm "scan_out\[$shortest\]"]
    mark_changed [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    mark_changed $previous
}
foreach index [lsort -integer [dict keys $chains]] {
    puts "eco: chain $index [llength [chain_members $index]] flip-flops"
}

# ------------------------------------------------------------------------------
#  Free sites
# ------------------------------------------------------------------------------
# A new cell goes only where the start database has filler or nothing, and
# where no wire of another net lies on Metal1 or Via1 over the cell, so that
# no existing net loses its wires or its pin access. The filler taken out is
# listed.
set row_segments [dict create]
set row_height 0
foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    lappend row_ys [lindex [$row getOrigin] 1]
}
set row_base [tcl::mathfunc::min {*}$row_ys]
foreach row [$block getRows] {
    dict lappend row_segments [expr {([lindex [$row getOrigin] 1] - $row_base) / $row_height}] $row
}

proc is_filler {inst} {
    regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]
}

set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $row_base) / $row_height}]
    set last  [expr {([$box yMax] - $row_base - 1) / $row_height}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend taken $row [list [$box xMin] [$box xMax] $inst]
    }
}

# A net's wires are looked for within wire_margin of the box of its pins.
set wire_margin [expr {50 * $dbu}]
set wires [dict create]
set wire_boxes [dict create]
set tile_size [expr {100 * $dbu}]

proc tiles_of {x1 y1 x2 y2} {
    global tile_size
    set tiles {}
    for {set i [expr {int(floor($x1 / $tile_size))}]} {$i <= int(floor($x2 / $tile_size))} {incr i} {
        for {set j [expr {int(floor($y1 / $tile_size))}]} {$j <= int(floor($y2 / $tile_size))} {incr j} {
            lappend tiles "$i,$j"
        }
    }
    return $tiles
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    if {$x1 > $x2} continue
    set entry [list [expr {$x1 - $wire_margin}] [expr {$y1 - $wire_margin}] \
        [expr {$x2 + $wire_margin}] [expr {$y2 + $wire_margin}] $net]
    foreach tile [tiles_of {*}[lrange $entry 0 3]] {
        dict lappend wire_boxes $tile $entry
    }
}

# Boxes of the wires that reach into a box, each with the layer it blocks:
# Metal1 for Metal1 and Via1, Metal2 for Metal2, Via1 and Via2
proc low_shapes {x1 y1 x2 y2} {
    global wire_boxes wires
    set found {}
    set seen [dict create]
    set entries {}
    foreach tile [tiles_of $x1 $y1 $x2 $y2] {
        if {[dict exists $wire_boxes $tile]} {
            lappend entries {*}[dict get $wire_boxes $tile]
        }
    }
    foreach entry $entries {
        lassign $entry a b c d net
        if {$c < $x1 || $a > $x2 || $d < $y1 || $b > $y2} continue
        set name [$net getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {![dict exists $wires $name]} {
            set shapes {}
            set iterator [odb::new_dbWirePathItr]
            set path [odb::new_dbWirePath]
            set piece [odb::new_dbWirePathShape]
            $iterator begin [$net getWire]
            while {[$iterator getNextPath $path]} {
                while {[$iterator getNextShape $piece]} {
                    set shape [odb::dbWirePathShape_shape_get $piece]
                    set layers {}
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} continue
                        switch [[$via getBottomLayer] getName] {
                            Metal1 { set layers {Metal1 Metal2} }
                            Metal2 { set layers {Metal2} }
                        }
                    } else {
                        set layer [[$shape getTechLayer] getName]
                        if {$layer in {Metal1 Metal2}} {
                            set layers [list $layer]
                        }
                    }
                    if {![llength $layers]} continue
                    set box [$shape getBox]
                    foreach layer $layers {
                        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            dict set wires $name $shapes
        }
        foreach shape [dict get $wires $name] {
            lassign $shape layer a b c d
            if {$c <= $x1 || $a >= $x2 || $d <= $y1 || $b >= $y2} continue
            lappend found [list $name {*}$shape]
        }
    }
    return $found
}

# Whether each signal pin of a placed cell can be reached on Metal2. The
# router enters a standard cell pin at its preferred access point, a Via1
# whose Metal2 pad stands over the point, and leaves it on the Metal2 track
# through that point. The access points of a master in one orientation are
# the same in every instance, since the site width equals the Metal2 pitch
# and the row height is a multiple of the Metal1 pitch, so they are read from
# the start database's instances. A pin is reachable when no wire of another
# net comes within the Metal2 spacing of the pad, nor within a wire's spacing
# of the track over the pin's height. A master and orientation that the start
# database does not hold take any free Metal2 track over the pin instead.
set metal2      [[$db getTech] findLayer Metal2]
set track_grid  [$block findTrackGrid $metal2]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set clearance   [expr {[$metal2 getWidth] / 2 + [$metal2 getSpacing]}]
set pad_half_x  100
set pad_half_y  145
set via [[$db getTech] findVia Via1_YY]
if {$via eq "NULL"} {
    error "eco: no via Via1_YY"
}
foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "Metal2"} {
        set pad_half_x [expr {([$box xMax] - [$box xMin]) / 2}]
        set pad_half_y [expr {([$box yMax] - [$box yMin]) / 2}]
    }
}

set access [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set prefix "[[$inst getMaster] getName] [$inst getOrient]"
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set key "$prefix [[$iterm getMTerm] getName]"
        if {[dict exists $access $key]} continue
        set points [$iterm getPrefAccessPoints]
        if {[llength $points] && [[[lindex $points 0] getLayer] getName] eq "Metal1"} {
            dict set access $key [[lindex $points 0] getPoint]
        }
    }
}
puts "eco: preferred access points of [dict size $access] pins by master and orientation"

# Whether the Metal2 track at x is clear of the blocks from y1 to y2
proc track_clear {x y1 y2 blocks} {
    global clearance
    foreach block $blocks {
        lassign $block a b c d
        if {$a - $clearance < $x && $c + $clearance > $x && $b - $clearance < $y2 && $d + $clearance > $y1} {
            return 0
        }
    }
    return 1
}

proc pins_reachable {inst} {
    global track_origin track_step clearance access pad_half_x pad_half_y metal2
    set spacing [$metal2 getSpacing]
    lassign [$inst getLocation] origin_x origin_y
    set prefix "[[$inst getMaster] getName] [$inst getOrient]"
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        set y2 [$box yMax]
        set key "$prefix [[$iterm getMTerm] getName]"
        if {[dict exists $access $key]} {
            lassign [dict get $access $key] dx dy
            set x [expr {$origin_x + $dx}]
            set y [expr {$origin_y + $dy}]
            set y1 [expr {min($y1, $y - $pad_half_y)}]
            set y2 [expr {max($y2, $y + $pad_half_y)}]
        }
        set blocks {}
        foreach shape [low_shapes [expr {$x1 - 2 * $clearance}] [expr {$y1 - 2 * $clearance}] \
                           [expr {$x2 + 2 * $clearance}] [expr {$y2 + 2 * $clearance}]] {
            if {[lindex $shape 1] eq "Metal2"} {
                lappend blocks [lrange $shape 2 end]
            }
        }
        if {[dict exists $access $key]} {
            if {![track_clear $x $y1 $y2 $blocks]} {
                return 0
            }
            foreach block $blocks {
                lassign $block a b c d
                if {$a < $x + $pad_half_x + $spacing && $c > $x - $pad_half_x - $spacing
                    && $b < $y + $pad_half_y + $spacing && $d > $y - $pad_half_y - $spacing} {
                    return 0
                }
            }
            continue
        }
        set free 0
        set first [expr {int(ceil(double($x1 - $track_origin) / $track_step))}]
        for {set track $first} {$track_origin + $track * $track_step <= $x2} {incr track} {
            if {[track_clear [expr {$track_origin + $track * $track_step}] $y1 $y2 $blocks]} {
                set free 1
                break
            }
        }
        if {!$free} {
            return 0
        }
    }
    return 1
}

set filler_removed {}

# Lower-left corner of the free place nearest to a point, in database units
proc free_place {inst x y} {
    global row_segments row_height site_width row_base taken dbu
    set width [[$inst getMaster] getWidth]
    set sites [expr {($width + $site_width - 1) / $site_width}]
    set want_row [expr {int(floor(($y * $dbu - $row_base) / $row_height))}]
    set want_x   [expr {int(round($x * $dbu - $width / 2.0))}]
    set best {}
    for {set reach 0} {$reach < 40} {incr reach} {
        foreach row [lsort -unique [list [expr {$want_row - $reach}] [expr {$want_row + $reach}]]] {
            if {![dict exists $row_segments $row]} continue
            foreach segment [dict get $row_segments $row] {
                lassign [$segment getOrigin] origin_x origin_y
                set count [$segment getSiteCount]
                if {$count < $sites} continue
                set start [expr {max(0, min($count - $sites, ($want_x - $origin_x) / $site_width))}]
                set found {}
                for {set step 0} {$step < 600 && ![llength $found]} {incr step} {
                    foreach site [lsort -unique [list [expr {$start - $step}] [expr {$start + $step}]]] {
                        if {$site < 0 || $site + $sites > $count} continue
                        set x1 [expr {$origin_x + $site * $site_width}]
                        set x2 [expr {$x1 + $sites * $site_width}]
                        set clear 1
                        if {[dict exists $taken $row]} {
                            foreach other [dict get $taken $row] {
                                lassign $other a b cell
                                if {$b <= $x1 || $a >= $x2} continue
                                if {$cell eq "new" || ![is_filler $cell]} {
                                    set clear 0
                                    break
                                }
                            }
                        }
                        if {!$clear} continue
                        set blocked 0
                        foreach shape [low_shapes $x1 $origin_y $x2 [expr {$origin_y + $row_height}]] {
                            if {[lindex $shape 1] eq "Metal1"} {
                                set blocked 1
                                break
                            }
                        }
                        if {$blocked} continue
                        $inst setOrient [$segment getOrient]
                        $inst setLocation $x1 $origin_y
                        if {![pins_reachable $inst]} continue
                        set found [list $x1 $x2 $origin_y [$segment getOrient]]
                        break
                    }
                }
                if {![llength $found]} continue
                set cost [expr {abs([lindex $found 0] - $want_x) + abs($row - $want_row) * $row_height}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row {*}$found]
                }
            }
        }
        if {[llength $best] && [lindex $best 0] <= $reach * $row_height} break
    }
    if {![llength $best]} {
        error "eco: no free place for [$inst getName] near $x $y"
    }
    return [lrange $best 1 end]
}

proc place_at {inst x y} {
    global taken filler_removed
    lassign [free_place $inst $x $y] row x1 x2 y1 orient
    set kept {}
    set others {}
    if {[dict exists $taken $row]} {
        set others [dict get $taken $row]
    }
    foreach other $others {
        lassign $other a b cell
        if {$b <= $x1 || $a >= $x2} {
            lappend kept $other
            continue
        }
        lappend filler_removed "[$cell getName] [[$cell getMaster] getName]"
        odb::dbInst_destroy $cell
    }
    $inst setOrient $orient
    $inst setLocation $x1 $y1
    $inst setPlacementStatus PLACED
    lappend kept [list $x1 $x2 new]
    dict set taken $row $kept
}

# Mean place of the placed cells on an instance's nets
proc neighbours_center {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
            lassign [center $cell] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# MUTE flip-flops beside SLOT_EN of their slot, then the gates, each at the
# mean of its placed neighbours, in as many rounds as the cones are deep
dict for {base inst} $new_registers {
    lassign [center [dict get $by_base [string map {mute slot_en} $base]]] x y
    place_at $inst $x $y
}
set pending {}
foreach inst $added_cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend pending $inst
    }
}
while {[llength $pending]} {
    set left {}
    set placed 0
    foreach inst $pending {
        set point [neighbours_center $inst]
        if {![llength $point]} {
            lappend left $inst
            continue
        }
        place_at $inst {*}$point
        incr placed
    }
    if {!$placed} {
        error "eco: [llength $left] new cells have no placed neighbour"
    }
    set pending $left
}
# ------------------------------------------------------------------------------
#  High fanout
# ------------------------------------------------------------------------------
# Synthesis leaves fanout to the flow's repair. A new net with more loads
# than the Liberty fanout limit of 8 gets one sg13g2_buf_2 for each group of
# eight loads nearest to each other.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_point {iterm} {
    global dbu
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        return {}
    }
    return [center $inst]
}

set buffered 0
foreach net $new_nets {
    set loads [loads_of $net]
    if {[llength $loads] <= 8} continue
    set points {}
    foreach iterm $loads {
        set point [pin_point $iterm]
        if {![llength $point]} {
            set point {0 0}
        }
        lappend points [list {*}$point $iterm]
    }
    set points [lsort -real -index 1 [lsort -real -index 0 $points]]
    set groups [expr {([llength $points] + 7) / 8}]
    if {$groups > 8} {
        error "eco: net [$net getName] has [llength $points] loads"
    }
    for {set group 0} {$group < $groups} {incr group} {
        set buffer [new_cell "[$net getName]_buffer$group" sg13g2_buf_2]
        set output [new_net "[$net getName]_buffer$group"]
        [$buffer findITerm X] connect $output
        foreach entry [lrange $points [expr {8 * $group}] [expr {8 * $group + 7}]] {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        place_at $buffer {*}[neighbours_center $buffer]
        incr buffered
    }
}
puts "eco: $buffered buffers on new nets over the fanout limit"

# A net of the start database that the cones load beyond the limit keeps
# its old loads. Each new load moves to the nearest net of the same buffer
# tree (buffers only, no hold delay cells) that has room, within
# sibling_reach of the load; the new loads left over go behind buffers of
# eight as above, if the net has room for those buffers.
set sibling_reach [expr {150 * $dbu}]
proc tree_nets {source} {
    set found [list $source]
    set pending [list $source]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} continue
            set output [[$cell findITerm X] getNet]
            if {$output eq "NULL" || $output in $found} continue
            lappend found $output
            lappend pending $output
        }
    }
    return $found
}
proc driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    return [center [$driver getInst]]
}
# Loads that count against the fanout limit: antenna diodes do not
proc fanout_of {net} {
    set loads {}
    foreach iterm [loads_of $net] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set sibling_moves 0
set over_limit {}
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $start_pins $name]} continue
    set loads [fanout_of $net]
    if {[llength $loads] <= 8} continue
    set old [dict get $start_pins $name]
    set added {}
    foreach iterm $loads {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $old} {
            lappend added $iterm
        }
    }
    set source [source_net $net]
    foreach iterm $added {
        if {[llength [fanout_of $net]] <= 8} break
        lassign [center [$iterm getInst]] x y
        set best {}
        foreach other [tree_nets $source] {
            if {$other eq $net || [llength [fanout_of $other]] >= 8} continue
            set point [driver_point $other]
            if {![llength $point]} continue
            set distance [expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) * $dbu}]
            if {$distance > $sibling_reach} continue
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $other]
            }
        }
        if {![llength $best]} continue
        move_pin $iterm [lindex $best 1]
        incr sibling_moves
    }
    set loads [fanout_of $net]
    if {[llength $loads] <= 8} continue
    set added {}
    foreach iterm $loads {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $old} {
            lappend added $iterm
        }
    }
    # Where the net has no room for the buffers, the old loads nearest to
    # the new ones go behind them too, as long as the buffers have room.
    if {![llength $added]} {
        lappend over_limit "$name [llength $loads]"
        continue
    }
    set groups [expr {([llength $added] + 7) / 8}]
    set kept_loads {}
    foreach iterm $loads {
        if {$iterm ni $added} {
            lassign [center [$iterm getInst]] x y
            lappend kept_loads [list $x $y $iterm]
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $added {
        lassign [center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $added]}]
    set mean_y [expr {$sum_y / [llength $added]}]
    set nearest {{x y a b} {
        expr {abs([lindex $a 0] - $x) + abs([lindex $a 1] - $y) < abs([lindex $b 0] - $x) + abs([lindex $b 1] - $y) ? -1 : 1}
    }}
    set kept_loads [lsort -command [list apply $nearest $mean_x $mean_y] $kept_loads]
    while {[llength $kept_loads] + $groups > 8 && [llength $added] < 8 * $groups} {
        lappend added [lindex $kept_loads 0 2]
        set kept_loads [lrange $kept_loads 1 end]
    }
    if {[llength $kept_loads] + $groups > 8} {
        lappend over_limit "$name [llength $loads]"
        continue
    }
    for {set group 0} {$group < $groups} {incr group} {
        set buffer [new_cell "${name}_buffer$group" sg13g2_buf_2]
        set output [new_net "${name}_buffer$group"]
        [$buffer findITerm X] connect $output
        foreach iterm [lrange $added [expr {8 * $group}] [expr {8 * $group + 7}]] {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        place_at $buffer {*}[neighbours_center $buffer]
        incr buffered
    }
}
puts "eco: $sibling_moves new loads moved to nets of the same buffer tree with room"
puts "eco: $buffered buffers in all over the fanout limit"
foreach entry $over_limit {
    puts "eco:   over the fanout limit, no room for a buffer: $entry loads"
}
if {[llength $over_limit]} {
    error "eco: [llength $over_limit] nets over the fanout limit"
}

puts "eco: [llength $filler_removed] filler cells taken out"
foreach line $filler_removed {
    puts "eco:   filler $line"
}

# ------------------------------------------------------------------------------
#  Nets to route
# ------------------------------------------------------------------------------
foreach net $new_nets {
    if {[$net getName] ne "" } {
        mark_changed $net
    }
}
# Every listed net loses its wiring and is routed again whole. Kept wiring
# was tried (run 29e): the global router takes a net with wiring as routed
# and the detailed router then leaves its new pins open.
set channel [open $eco_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel $name
}
close $channel
puts "eco: [dict size $changed_nets] nets to route, listed in $eco_dir/eco_nets.txt"

global_connect
check_placement -verbose
write_db $eco_dir/eco_1_edit.odb
