# ==============================================================================
#  cts.tcl  functional clock tree on the placed design
# ==============================================================================
source flow/scripts/load.tcl
source flow/scripts/clock_walk.tcl

read_stage $build_dir/3_place.odb
set_layer_parasitics
set_signal_layers

set ::clock_tree_built 0
read_constraints

# ------------------------------------------------------------------------------
#  Clock wires
# ------------------------------------------------------------------------------
# Outside the trunks, the tree of run 19 was routed 27% on Metal2, 39% on
# Metal3, 14% on Metal4 and 20% on Metal5. It is built with that mix, 1.51
# ohm and 0.158 fF a micron, in place of Metal5's values, with which it
# arrived 0.11 to 0.39 ns later once routed.
set_wire_rc -clock -resistance 1.51e-3 -capacitance 1.58e-4
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

create_ndr -name clock_trunk \
    -width   "$flow_min_signal_layer:$flow_max_signal_layer *2" \
    -spacing "$flow_min_signal_layer:$flow_max_signal_layer *2"

# ------------------------------------------------------------------------------
#  Group muxes
# ------------------------------------------------------------------------------
# mux2_1 drives the root buffer of a group with a 0.6 ns slew.
set block [ord::get_db_block]
set muxes {}
for {set group 0} {$group < 4} {incr group} {
    set mux [$block findInst "g_clk\\\[$group\\\].u_clk_mux.u_mux"]
    if {$mux eq "NULL"} {
        error "cts: group mux $group not found"
    }
    $mux swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
    lappend muxes $mux
    lappend mux_locations [$mux getLocation]
}

# ------------------------------------------------------------------------------
#  Tree walks and edits
# ------------------------------------------------------------------------------
# Registers, memory clock pins and clock gates below a clock net, through
# buffers, inverters, delay cells and clock gates (flow/scripts/clock_walk.tcl).
proc clock_sinks {root} {
    set cells {^sg13g2_(buf|inv|dlygate|slgcp)}
    lassign [fanout_walk $root [list walk_through $cells {A CLK}]] nets loads passed
    set registers {}
    set memories  {}
    set gates     {}
    foreach iterm $passed {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates [$iterm getInst]
        }
    }
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[regexp $cells [$master getName]]} continue
        if {[$master isBlock]} {
            lappend memories $iterm
        } elseif {[$master isSequential]} {
            lappend registers $iterm
        }
    }
    return [list $registers $memories $gates]
}

proc arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The net up a clock pin's own path, through buffers, whose driver arrives
# nearest to lead ahead of the pin, missing it by less than lead and with
# room for one more load. The pin's own net when there is none.
proc upper_net {pin lead} {
    set start [arrival $pin]
    set best  [$pin getNet]
    set best_error $lead
    set driver [[$pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set upstream [[[$driver getInst] findITerm A] getNet]
        set upstream_driver [$upstream getFirstOutput]
        if {$upstream_driver eq "NULL"} break
        set error [expr {abs($start - [arrival $upstream_driver] - $lead)}]
        if {$error < $best_error && [llength [$upstream getITerms]] < 9} {
            set best $upstream
            set best_error $error
        }
        set driver $upstream_driver
    }
    return $best
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Nets of a tree from its root down through buffers.
proc tree_nets {root} {
    return [lindex [fanout_walk $root [list walk_through {^sg13g2_buf_} {}]] 0]
}

# A buffer between a clock net and one of its loads, placed on the load.
proc insert_clock_buffer {load name {master sg13g2_buf_16}} {
    set block  [ord::get_db_block]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$load getNet]
    [$inst findITerm X] connect $net
    $load disconnect
    $load connect $net
    $inst setLocation {*}[[$load getInst] getLocation]
    $inst setPlacementStatus PLACED
}

# Whether an inserted buffer's output drives the one load alone
proc drives_alone {inst load} {
    set out_net [[$inst findITerm X] getNet]
    return [expr {$out_net ne "NULL" && [llength [$out_net getITerms]] == 2
                  && [llength [$out_net getBTerms]] == 0 && [$load getNet] eq $out_net}]
}

# Takes out an inserted buffer whose output drives the one load alone, and
# joins the load to the buffer's input net.
proc take_out_buffer {inst load} {
    if {![drives_alone $inst $load]} {
        error "cts: [$inst getName] drives more than [[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    set out_net [[$inst findITerm X] getNet]
    set in_net [[$inst findITerm A] getNet]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    $load connect $in_net
}

# Buffers left with an empty output net go with it. The tree builder's
# dummy loads, whose output is unconnected, stay.
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    return $removed
}

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks. The rule is assigned to the trunks below, after the tree, because repair
# after a tree built with its own rules stops with ODB-0445.
set cluster_size    8
set buffer_distance 400

clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers $buffer_distance \
    -balance_levels \
    -apply_ndr none \
    -repair_clock_nets

# ------------------------------------------------------------------------------
#  Wide clock nets
# ------------------------------------------------------------------------------
# Below a clock gate with up to 16 registers the tree builder puts one root
# buffer that drives them all, against the kit's fanout limit of 8. The
# sinks of such a net are split by position into groups of at most 8, each
# on a copy of that buffer placed at its centre.
proc split_wide_clock_net {net limit} {
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    if {[llength $sinks] <= $limit} {
        return 0
    }
    set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
    set size   [expr {([llength $sinks] + $groups - 1) / $groups}]
    set sinks  [lsort -integer -index 1 $sinks]

    # A buffer's twin on the same input adds no level. Below a gate, a new
    # level is unavoidable.
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
        set source [[$driver findITerm A] getNet]
        set first  $size
    } else {
        set source $net
        set master sg13g2_buf_8
        set first  0
    }
    set added 0
    for {} {$first < [llength $sinks]} {incr first $size} {
        set members [lrange $sinks $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        set name clock_split_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]_$added
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output [odb::dbNet_create $block ${name}_clk]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $output
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr added
    }
    return $added
}

set split 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match clkbuf_* [$inst getName]]} {
        incr split [split_wide_clock_net $net 8]
    }
}
puts "cts: $split buffers added on clock nets with more than 8 loads"

# ------------------------------------------------------------------------------
#  Clock gate outputs
# ------------------------------------------------------------------------------
# sg13g2_slgcp_1 is the kit's only clock gate with a test enable, and its
# output is weak. On the routed database of the second route, the gates that
# drove the split buffers of a capture branch over 76 to 89 fF took 0.61 to
# 0.76 ns with 0.48 to 0.57 ns of slew, and their registers arrived up to
# 0.55 ns after the rest of their group. Each gate now drives one buffer
# placed on it, which drives the branch.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set gate_buffers 0
foreach gate $gates {
    set gclk   [$gate findITerm GCLK]
    set branch [$gclk getNet]
    if {$branch eq "NULL" || [llength [$branch getITerms]] < 2} continue
    set name   clock_gate_buffer_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $gclk disconnect
    $gclk connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr gate_buffers
}
puts "cts: $gate_buffers clock gates drive their branch through a buffer"

# ------------------------------------------------------------------------------
#  Clock corner and trunks
# ------------------------------------------------------------------------------
# The tree builder moves the four muxes to the middle of their trees and
# adds an H-tree from the clk pin out to them, about 0.9 ns on top of the
# wire. The muxes go back beside the clock pins, which drive them directly,
# and each group's trunk runs from its mux north along the west corridor
# and east along the middle channel to its tree, buffered every
# trunk_distance on the double-width rule.
#
# On run 16's extraction at the slow corner, each 400 um stage of the
# eastern groups' trunks took 0.13 to 0.15 ns, and a buf_16 stage with
# little wire 0.10 to 0.12 ns: most of a stage is the buffer's own delay.
# The trunks of groups 1 and 2 took about 1.6 ns of the 3.0 ns to their
# registers, and the other two groups were delayed at their roots to match.
# With a stage every 800 um the group means fell from 2.80 to 2.48 ns on
# the placement estimate of the same placement. The mux2_2 then took 0.43 ns
# to drive the first 800 um with 0.30 ns of slew, so the first trunk buffer
# stands on the mux.
set trunk_distance 800
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
foreach mux $muxes location $mux_locations {
    $mux setLocation {*}$location
    set input [$mux findITerm A0]
    $input disconnect
    $input connect $clock_net
}
puts "cts: [remove_idle_buffers] buffers removed between clk and the group muxes"

set state_box [[$block findInst u_state.u_ram] getBBox]
set coef_box  [[$block findInst u_coef.u_ram] getBBox]
set south_row [[$block findInst u_bank4.u_ram] getBBox]
set trunk_x     [expr {[$south_row xMin] / 2}]
set band_middle [expr {([$state_box yMax] + [$coef_box yMin]) / 2}]
set step        [expr {round($trunk_distance * $dbu)}]

foreach mux $muxes {
    set root [[$mux findITerm X] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set end_x 0
    set end_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr end_x $x
        incr end_y $y
    }
    set end_x [expr {$end_x / [llength $loads]}]
    set end_y [expr {$end_y / [llength $loads]}]
    lassign [$mux getLocation] start_x start_y

    # Corridor path: north, then east, then to the tree
    set corners [list [list $start_x $start_y] [list $trunk_x $start_y] [list $trunk_x $band_middle] \
                      [list $end_x $band_middle] [list $end_x $end_y]]
    set points [list [list $start_x $start_y]]
    set travelled 0
    set next $step
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$length > 0 && $next <= $travelled + $length} {
            set fraction [expr {double($next - $travelled) / $length}]
            lappend points [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
            incr next $step
        }
        incr travelled $length
    }
    if {[llength $points] && $travelled - ($next - $step) < $step / 2} {
        set points [lrange $points 0 end-1]
    }

    # Chain from the mux to the tree's root net
    set group [regsub -all {[^0-9]} [$mux getName] ""]
    set driver [$mux findITerm X]
    $driver disconnect
    set net [odb::dbNet_create $block clock_trunk_${group}_0]
    $net setSigType CLOCK
    $driver connect $net
    set index 0
    foreach point $points {
        incr index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_trunk_buffer_${group}_$index]
        [$buffer findITerm A] connect $net
        if {$index == [llength $points]} {
            set net $root
        } else {
            set net [odb::dbNet_create $block clock_trunk_${group}_$index]
            $net setSigType CLOCK
        }
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
    }
    if {![llength $points]} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbNet_destroy $root
    }
    puts [format "cts: group %s trunk %.0f um, %d buffers" $group [expr {double($travelled) / $dbu}] [llength $points]]
}

estimate_parasitics -placement
foreach mux $muxes {
    puts [format "cts: %s input at %.3f ns" [$mux getName] [arrival [$mux findITerm A0]]]
}

foreach mux $muxes {
    lassign [clock_sinks [[$mux findITerm X] getNet]] registers memories gates
    puts [format "cts: %s %d registers, %d memory clock pins, %d gates" [$mux getName] [llength $registers] [llength $memories] [llength $gates]]
}

# ------------------------------------------------------------------------------
#  Trunk rule
# ------------------------------------------------------------------------------
# The tree is walked from the clk port through buffers, inverters, delay
# cells and the group muxes, and stops at registers, clock gates and memory
# clock pins. A net is a trunk when none of those hangs on it. The walk is
# repeated once the corrections below have added their buffers.
proc assign_trunk_rule {} {
    set block [ord::get_db_block]
    set ndr   [$block findNonDefaultRule clock_trunk]
    set walk  [fanout_walk [[$block findBTerm clk] getNet] \
                   [list walk_to_sequential {^sg13g2_(buf|inv|dlygate|mux2|slgcp)} {A A0 A1 CLK}]]
    set trunks 0
    set leaves 0
    foreach net [lindex $walk 0] {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                set leaf 1
            }
        }
        if {$leaf} {
            incr leaves
        } elseif {[llength [$net getBTerms]]} {
            # The clk port's own net stays on the default rule. Its short to
            # VSS, once put down to the rule, came from the grid's via stack
            # under the pin (see pins.tcl).
            incr leaves
        } else {
            $net setNonDefaultRule $ndr
            incr trunks
        }
    }
    puts "cts: $trunks trunk nets on clock_trunk, $leaves leaf nets on the default rule"
}

# ------------------------------------------------------------------------------
#  Trial global route
# ------------------------------------------------------------------------------
# The corrections below measure the tree on a trial global route, about a
# minute each. Corrected on placement estimates, the gated branches of run
# 19 arrived up to 0.39 ns later once routed, and no single wire value fits
# the tree: its long nets were routed on Metal4 and Metal5 and its short
# ones mostly on Metal2 and Metal3. The trial route gives each net its own
# layers.
proc route_estimate {} {
    detailed_placement
    global_route
    estimate_parasitics -global_routing
}

set_layer_adjustments
assign_trunk_rule
route_estimate

# ------------------------------------------------------------------------------
#  Late branches
# ------------------------------------------------------------------------------
# Some registers of group 3 lie far from the rest of it, and the tree reaches
# them over a branch of its own that arrived 0.25 to 0.47 ns after the group
# mean on run 20's trial route, with no upper net within reach of its
# leaves. The topmost buffer whose registers are all late by more than
# branch_limit has its input moved up its own clock path, to the net that
# arrives about that much earlier. The path stays where it was, so no wire is
# added. A move that leaves the branch further from the group mean is undone.
set branch_limit 0.12
set branch_moves {}
foreach mux $muxes {
    set root [[$mux findITerm X] getNet]
    set group_mean [mean_arrival [lindex [clock_sinks $root] 0]]
    set covered [dict create]
    foreach net [lrange [tree_nets $root] 1 end] {
        if {[dict exists $covered [$net getName]]} continue
        set below [lindex [clock_sinks $net] 0]
        if {[llength $below] < 8} continue
        set earliest 1e9
        foreach iterm $below {
            set earliest [expr {min($earliest, [arrival $iterm])}]
        }
        if {$earliest - $group_mean <= $branch_limit / 2} continue
        set late [expr {[mean_arrival $below] - $group_mean}]
        if {$late <= $branch_limit} continue
        foreach inner [tree_nets $net] {
            dict set covered [$inner getName] 1
        }

        set input [[[$net getFirstOutput] getInst] findITerm A]
        set best  [upper_net $input $late]
        if {$best eq [$input getNet]} {
            puts [format "cts: branch %s %.3f ns late, no upper net on its path" [$net getName] $late]
            continue
        }
        lappend branch_moves [list $input [$input getNet] $late $below $group_mean]
        $input disconnect
        $input connect $best
    }
}
route_estimate
set undone 0
foreach move $branch_moves {
    lassign $move input previous late below group_mean
    if {abs([mean_arrival $below] - $group_mean) < $late} continue
    $input disconnect
    $input connect $previous
    incr undone
}
puts "cts: [expr {[llength $branch_moves] - $undone}] late branches moved up their path, $undone moves undone"
if {$undone} {
    route_estimate
}

# ------------------------------------------------------------------------------
#  Register clock pin slew
# ------------------------------------------------------------------------------
# The tree builder hangs a few registers straight on an upper net whose
# driver stands far away. In run 32, u_slot_sched.tok_v[6] and tok_v[7],
# u_bank0.addr_q[8] and some slot_sched and bank 6 registers hung 170 to
# 640 um from their drivers, with 0.17 to 0.36 ns of slew at slow on the
# routed extraction against the sign-off's 0.150 ns at typical. Run 32's
# ECO stage moved such pins to a leaf, and stopped on tok_v[7], which had
# no free leaf of its branch within its reach. They are moved here, on the
# trial route, with the ECO's rule (flow/scripts/eco.tcl, Clock pin slew)
# at 0.130 ns, 20 ps under the ECO's limit for the trial route's error:
# to the nearest net of the pin's own branch that a buffer drives, that
# drives registers directly with fewer than leaf_fanout loads, within
# leaf_reach_um, whose registers arrive at least leaf_lead and at most
# leaf_window before the branch's latest, one moved pin to a leaf. A net
# with a clock gate or memory clock below it takes no moved pin: the tree
# builder brings such a net early for the gate's own branch, so a register
# on it would arrive that much ahead of its group. A pin with no such leaf
# gets a sg13g2_buf_4 of its own, placed on it, which restores the slew.
# Where the net one level up, the input net of the tree buffer that drove
# the pin, has its driver or a load within leaf_reach_um of the register
# and fewer than leaf_fanout loads, the buffer takes its input from that
# net, so that its own delay replaces that buffer's. On run 44's trial
# route, five of the nine buffers fed from the pin's own net came out 0.13
# to 0.38 ns after their group's mean with no upper net in reach, the
# latest u_bank4.wen_q's on clknet_5_4_0, 669 um from its driver, and
# u_bank4.wen_q was the block's latest register once routed (3.113 ns at
# slow in shift mode on run 43). Elsewhere the buffer takes its input from
# the pin's own net. In a trial on run 44's tree without the reach limit,
# u_mbist_ctrl.bist_en_last_q's buffer was fed from group 3's root net,
# 490 um from its nearest pin, and the leaf pass after it undid 26 of its
# 31 late-leaf moves, against none on run 44. Run 45's tree, built without
# the load limit, fed two u_bank6 registers' buffers from group 2's
# register tree root net, which then drove 10 loads against the kit's
# fanout limit of 8, and the sign-off's electrical check failed on it. A
# buffer that lands early is delayed by the leaf corrections below, like
# any early leaf.
set clock_pin_slew  0.130
set leaf_fanout     8
set leaf_reach_um   250
set leaf_reach      [expr {round($leaf_reach_um * [$block getDbUnitsPerMicron])}]
set leaf_lead       0.05
set leaf_window     0.30

set slew_pins {}
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
    if {$slew > $clock_pin_slew} {
        lappend slew_pins [list $pin $slew]
    }
}
set slew_names [lmap entry $slew_pins {get_full_name [lindex $entry 0]}]
set taken [dict create]
set slew_buffers 0
foreach entry $slew_pins {
    lassign $entry pin slew
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set root  [branch_root $net]
    set latest [lindex [arrivals_below $root $slew_names] 1]
    lassign [fanout_walk $root {walk_through {^sg13g2_buf_} {A}}] branch_nets
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e18
    foreach candidate $branch_nets {
        if {[$candidate getName] eq [$net getName] || [dict exists $taken [$candidate getName]]} continue
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
        if {[llength [$candidate getITerms]] - 1 >= $leaf_fanout} continue
        lassign [[$driver getInst] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance >= $best_distance || $distance > $leaf_reach} continue
        set direct 0
        foreach load [$candidate getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} {
                set direct 1
            }
        }
        if {!$direct} continue
        lassign [clock_sinks $candidate] below_registers below_memories below_gates
        if {[llength $below_memories] || [llength $below_gates]} continue
        lassign [arrivals_below $candidate $slew_names] leaf_earliest leaf_latest
        if {$leaf_latest > $latest - $leaf_lead || $leaf_earliest < $latest - $leaf_window} continue
        set best $candidate
        set best_distance $distance
    }
    if {$best eq ""} {
        set name clock_pin_buffer_[regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]
        insert_clock_buffer $iterm $name sg13g2_buf_4
        incr slew_buffers
        set upper $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^sg13g2_buf_(4|8|16)$} [[[$driver getInst] getMaster] getName]]} {
            set candidate [[[$driver getInst] findITerm A] getNet]
            set nearest 1e18
            foreach point [$candidate getITerms] {
                lassign [[$point getInst] getLocation] cx cy
                set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
            }
            if {$nearest <= $leaf_reach && [llength [$candidate getITerms]] - 1 < $leaf_fanout} {
                set upper $candidate
                set input [[$block findInst $name] findITerm A]
                $input disconnect
                $input connect $upper
            }
        }
        puts [format "cts: clock pin %s slew %.3f ns on %s, no leaf of its branch in reach, buffered from %s" \
                  [get_full_name $pin] $slew [$net getName] [$upper getName]]
        continue
    }
    dict set taken [$best getName] 1
    puts [format "cts: clock pin %s slew %.3f ns, moved from %s to %s, %.0f um from its driver" \
              [get_full_name $pin] $slew [$net getName] [$best getName] \
              [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    $iterm disconnect
    $iterm connect $best
}
puts "cts: [llength $slew_pins] register clock pins over $clock_pin_slew ns, [dict size $taken] moved to a leaf, $slew_buffers buffered"
puts "cts: [remove_idle_buffers] idle buffers removed"
route_estimate

# ------------------------------------------------------------------------------
#  Leaves
# ------------------------------------------------------------------------------
# A few registers lie far from the rest of their group, and the tree reaches
# them over leaf wires of up to a millimetre, 0.4 ns late. A leaf buffer whose
# registers arrive more than late_limit after the group mean is moved to the
# nearest upper net of its tree that arrives up to early_limit ahead of the
# time wanted, within reach_limit of it. With 0.3 ns allowed, run 19's
# earliest register came 0.25 ns ahead of its group, and with no reach limit
# one leaf went onto a net 2.3 mm away and came 0.7 ns late. A move that
# leaves its registers later than before is undone. A leaf more than
# late_limit ahead of the group mean gets small buffers ahead of its input,
# one for each gate_step it is early.
#
# A leaf is judged by every register below it, through clock gates, and
# the leaves of a group are all measured before any is changed. The late
# leaves are moved first, and the early ones are then measured again, so
# that a moved leaf that lands early is delayed like any other. A leaf with
# a clock gate or memory clock below it gets no delay buffers: they would
# delay the gate's whole branch, which the gate and memory passes below
# balance on their own.
#
# A leaf joins an upper net wherever that net's wire passes, not only at its
# driver, so each candidate net offers its driver and every buffer input on
# it as a place to join, with that pin's own arrival. Judged by the driver
# alone, run 32's two latest leaves of group 3 (clkbuf_leaf_82 and
# clkbuf_leaf_85, 0.30 ns late, among them seven address and enable
# registers of bank 0 and an MBIST compare register) found no net in reach:
# their upper net clknet_3_3_0 is driven from 960 um away, but it already
# reaches clkbuf_leaf_84, 45 um from clkbuf_leaf_85, whose registers
# arrived on time. Those registers were the block's latest in every mode
# once routed (3.065 ns at slow in shift mode, where the next latest was
# 2.893 ns). On run 32's trial route, clkbuf_leaf_84's input arrived 0.015
# ns after the time that clkbuf_leaf_85 wanted, so a place to join may also
# arrive up to half of late_limit after that time: the leaf then ends
# within late_limit of its group's mean, which the pass counts as on time.
# Run 34's first tree joined clkbuf_leaf_82, clkbuf_leaf_85 and a clock pin
# buffer (below) to the net of a chain of sg13g2_buf_2 delay buffers ahead
# of an early leaf, which the later passes shortened: on the trial route
# their registers arrived 0.34 ns after the group's median, the block's
# latest. A place to join is therefore a net that a tree buffer drives
# (sg13g2_buf_8 or sg13g2_buf_16), never a delay buffer's.
proc branch_candidates {root} {
    set candidates {}
    foreach net [tree_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 7} continue
        if {[[[$driver getInst] getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
        set leaf 0
        set points [list [list {*}[[$driver getInst] getLocation] [arrival $driver]]]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isSequential]} {
                set leaf 1
            }
            if {[$iterm isInputSignal]} {
                lappend points [list {*}[[$iterm getInst] getLocation] [arrival $iterm]]
            }
        }
        if {!$leaf} {
            lappend candidates [list $net $points]
        }
    }
    return $candidates
}

set late_limit  0.12
set early_limit 0.10
set reach_limit [expr {round(600 * [$block getDbUnitsPerMicron])}]
set gate_step   0.08

# The leaves of a group, each with every register below it, whether a clock
# gate or memory clock hangs below it, and its lateness against the group
# mean, all measured before any is changed
proc group_leaves {mux} {
    set block [ord::get_db_block]
    set registers [lindex [clock_sinks [[$mux findITerm X] getNet]] 0]
    set group_mean [mean_arrival $registers]
    set leaves [dict create]
    foreach iterm $registers {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
        dict set leaves [[$driver getInst] getName] 1
    }
    set judged {}
    foreach name [dict keys $leaves] {
        set output [[[$block findInst $name] findITerm X] getNet]
        lassign [clock_sinks $output] sinks below_memories below_gates
        set gated [expr {[llength $below_memories] + [llength $below_gates] > 0}]
        lappend judged [list $name $sinks $gated [expr {[mean_arrival $sinks] - $group_mean}]]
    }
    return $judged
}

# Late leaves first. A leaf moves only within the branch below its own gate
# or mux, so that no register loses its clock gate.
set moves {}
foreach mux $muxes {
    set branches [dict create]
    foreach entry [group_leaves $mux] {
        lassign $entry name sinks gated late
        if {$late <= $late_limit} continue
        set buffer [$block findInst $name]
        set input  [$buffer findITerm A]
        set wanted [expr {[arrival $input] - $late}]

        set branch [branch_root [$input getNet]]
        if {![dict exists $branches [$branch getName]]} {
            dict set branches [$branch getName] [branch_candidates $branch]
        }
        set candidates [dict get $branches [$branch getName]]
        lassign [$buffer getLocation] x y
        set best {}
        set best_distance 1e18
        foreach candidate $candidates {
            lassign $candidate net points
            if {$net eq [$input getNet] || [llength [$net getITerms]] > 7} continue
            foreach point $points {
                lassign $point cx cy time
                if {$time > $wanted + $late_limit / 2 || $time < $wanted - $early_limit} continue
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $best_distance && $distance <= $reach_limit} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            puts [format "cts: leaf %s %.3f ns late, no upper net in reach" $name $late]
            continue
        }
        lappend moves [list $input [$input getNet] [mean_arrival $sinks] $sinks]
        $input disconnect
        $input connect $best
    }
}
route_estimate
set undone 0
foreach move $moves {
    lassign $move input previous before sinks
    if {[mean_arrival $sinks] < $before} continue
    $input disconnect
    $input connect $previous
    incr undone
}
puts "cts: [expr {[llength $moves] - $undone}] late leaf buffers moved up their tree, $undone moves undone"
if {$undone} {
    route_estimate
}

# Then early leaves, measured again, so that a moved leaf that lands early
# is delayed like any other.
set delayed 0
set delayed_leaves {}
foreach mux $muxes {
    foreach entry [group_leaves $mux] {
        lassign $entry name sinks gated late
        if {$late >= -$late_limit} continue
        if {$gated} {
            puts [format "cts: leaf %s %.3f ns early, with clock gates or memory clocks below, not delayed" $name [expr {-$late}]]
            continue
        }
        set input [[$block findInst $name] findITerm A]
        set label [regsub -all {[^A-Za-z0-9]+} $name _]
        set added {}
        for {set k 0} {$k < round(-$late / $gate_step)} {incr k} {
            insert_clock_buffer $input leaf_clock_delay_${label}_$k sg13g2_buf_2
            lappend added leaf_clock_delay_${label}_$k
            incr delayed
        }
        lappend delayed_leaves [list $mux $name $sinks $added]
    }
}
puts "cts: $delayed delay buffers ahead of early leaves"
puts "cts: [remove_idle_buffers] idle buffers removed"
route_estimate

# A delay buffer drives a leaf buffer's large input and adds more than
# gate_step: on experiment 22y, leaves given two came out up to 0.30 ns after
# their group's mean, the latest registers of groups 0 and 3. Each round
# takes the last delay buffer back from every delayed leaf whose registers
# arrive more than late_limit after their group's mean. A late leaf moved up
# its tree may have landed on a delay buffer's output; such a buffer stays,
# with those ahead of it.
set taken_back 0
for {set round 0} {$round < 3} {incr round} {
    set group_means [dict create]
    foreach mux $muxes {
        dict set group_means $mux [mean_arrival [lindex [clock_sinks [[$mux findITerm X] getNet]] 0]]
    }
    set taken 0
    set kept {}
    foreach record $delayed_leaves {
        lassign $record mux name sinks added
        set late [expr {[mean_arrival $sinks] - [dict get $group_means $mux]}]
        if {$late > $late_limit && [llength $added] > 0} {
            set inst [$block findInst [lindex $added end]]
            set load [[$block findInst $name] findITerm A]
            if {[drives_alone $inst $load]} {
                take_out_buffer $inst $load
                puts [format "cts: round %d, leaf %s %.3f ns late, delay buffer %s taken back" \
                          $round $name $late [lindex $added end]]
                set added [lrange $added 0 end-1]
                incr taken
            } else {
                puts [format "cts: round %d, leaf %s %.3f ns late, delay buffer %s drives other loads too, kept" \
                          $round $name $late [lindex $added end]]
                set added {}
            }
        }
        lappend kept [list $mux $name $sinks $added]
    }
    set delayed_leaves $kept
    incr taken_back $taken
    if {!$taken} break
    route_estimate
}
puts "cts: $taken_back delay buffers taken back from late leaves"

# ------------------------------------------------------------------------------
#  Gated branches
# ------------------------------------------------------------------------------
# The tree builder balances a gated branch against the free ones coarsely.
# On the trial route of run 20's first tree, the registers below the output
# stream's entry gates came 0.19 ns ahead of their group and the coefficient
# capture registers 0.25 ns after it. A late gate's clock input is moved up
# its own clock path by about its lateness, and an early gate gets small
# buffers ahead of its clock input, in two rounds of measurement.
set gate_limit 0.08
set moved   0
set delayed 0
foreach mux $muxes {
    lassign [clock_sinks [[$mux findITerm X] getNet]] registers memories gates
    set group_mean [mean_arrival $registers]
    foreach gate $gates {
        set below [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
        if {![llength $below]} continue
        set late [expr {[mean_arrival $below] - $group_mean}]
        if {$late < -$gate_limit} {
            set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
            for {set k 0} {$k < round(-$late / $gate_step)} {incr k} {
                insert_clock_buffer [$gate findITerm CLK] gate_clock_delay_${name}_0_$k sg13g2_buf_2
                incr delayed
            }
            continue
        }
        if {$late <= $gate_limit} continue

        set clock [$gate findITerm CLK]
        set best  [upper_net $clock $late]
        if {$best eq [$clock getNet]} {
            puts [format "cts: gate %s %.3f ns late, no upper net in reach" [$gate getName] $late]
            continue
        }
        $clock disconnect
        $clock connect $best
        incr moved
    }
}
puts "cts: $moved late clock gates moved up their path, $delayed delay buffers ahead of early gates"
puts "cts: [remove_idle_buffers] idle buffers removed"
route_estimate

# Second round, early gates only
set delayed 0
foreach mux $muxes {
    lassign [clock_sinks [[$mux findITerm X] getNet]] registers memories gates
    set group_mean [mean_arrival $registers]
    foreach gate $gates {
        set below [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
        if {![llength $below]} continue
        set late [expr {[mean_arrival $below] - $group_mean}]
        if {$late >= -$gate_limit} continue
        set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
        for {set k 0} {$k < round(-$late / $gate_step)} {incr k} {
            insert_clock_buffer [$gate findITerm CLK] gate_clock_delay_${name}_1_$k sg13g2_buf_2
            incr delayed
        }
    }
}
puts "cts: $delayed delay buffers ahead of early gates, second round"
route_estimate

# ------------------------------------------------------------------------------
#  Memory clock lead
# ------------------------------------------------------------------------------
# Each memory clock is moved ahead of its interface registers by at least
# memory_lead, to relieve hold at the memory inputs. The gate that drives
# the memory clock is moved up its own clock path to the latest net that
# gives that lead, and buffered when the tree gives too much. The lead counts
# against the 0.6 ns skew over all sinks: run 19's leads of 0.29 to 0.43 ns
# put the memory clocks 0.08 ns ahead of the earliest register, so the aim
# is now 0.10 ns, and a lead over 0.20 ns is trimmed.
set memory_lead 0.10
set memory_interface [dict create]
set buffer_step 0.10
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs  [get_pins -quiet "$name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN $name/B_ADDR* $name/B_DIN* $name/B_MEN $name/B_WEN $name/B_REN"]
    set outputs [get_pins -quiet "$name/A_DOUT* $name/B_DOUT*"]
    set interface {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
                         [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
        if {[regexp {^sg13g2_s?dfr} [get_property $cell ref_name]]} {
            lappend interface [get_full_name $cell]/CLK
        }
    }
    set interface_mean 0.0
    foreach pin [lsort -unique $interface] {
        set interface_mean [expr {$interface_mean + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set interface_mean [expr {$interface_mean / [llength [lsort -unique $interface]]}]

    foreach port {A B} {
        set clock_pin [$inst findITerm ${port}_CLK]
        if {$clock_pin eq "NULL"} continue

        # Gate above the memory clock
        set gate [[$clock_pin getNet] getFirstOutput]
        while {[[[$gate getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
            set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
        }
        set gate [[$gate getInst] findITerm CLK]
        set memory_clock [arrival $clock_pin]
        set shift [expr {$interface_mean - $memory_lead - $memory_clock}]

        if {$shift < 0} {
            # Up the clock path, to the net that gives the lead or, short
            # of that, the most of it
            set gate_arrival [arrival $gate]
            set best [$gate getNet]
            set best_error 1e9
            set partial [$gate getNet]
            set partial_error 1e9
            set driver [[$gate getNet] getFirstOutput]
            while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
                set upstream [[[$driver getInst] findITerm A] getNet]
                set upstream_driver [$upstream getFirstOutput]
                if {$upstream_driver eq "NULL"} break
                set error [expr {[arrival $upstream_driver] - $gate_arrival - $shift}]
                if {[llength [$upstream getITerms]] < 8} {
                    if {$error <= 0 && abs($error) < $best_error} {
                        set best $upstream
                        set best_error $error
                    } elseif {$error > 0 && $error < $partial_error} {
                        set partial $upstream
                        set partial_error $error
                    }
                }
                set driver $upstream_driver
            }
            if {$best eq [$gate getNet]} {
                set best $partial
            }
            if {$best ne [$gate getNet]} {
                $gate disconnect
                $gate connect $best
            }
        } else {
            for {set k 0} {$k < round($shift / $buffer_step)} {incr k} {
                insert_clock_buffer $gate memory_clock_delay_[regsub -all {[^A-Za-z0-9]+} $name _]_${port}_$k
            }
        }
        dict set memory_interface [list $name $port] $interface_mean
        puts [format "cts: %-16s %s interface %.3f clock %.3f shift %+.3f" $name $port $interface_mean $memory_clock $shift]
    }
}
puts "cts: [remove_idle_buffers] idle buffers removed"
route_estimate

# Small buffers ahead of the gate then trim a lead over lead_limit, in three
# rounds at most.
set lead_limit 0.20
for {set round 0} {$round < 3} {incr round} {
    set trimmed 0
    dict for {pin interface_mean} $memory_interface {
        lassign $pin name port
        set clock_pin [[$block findInst $name] findITerm ${port}_CLK]
        if {$interface_mean - [arrival $clock_pin] <= $lead_limit} continue
        set gate [[$clock_pin getNet] getFirstOutput]
        while {[[[$gate getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
            set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
        }
        insert_clock_buffer [[$gate getInst] findITerm CLK] \
            memory_clock_trim_[regsub -all {[^A-Za-z0-9]+} $name _]_${port}_$round sg13g2_buf_2
        incr trimmed
    }
    if {$trimmed} {
        route_estimate
    }
    puts "cts: trim round $round, $trimmed memory clocks delayed"
    if {!$trimmed} break
}

# ------------------------------------------------------------------------------
#  Group balance
# ------------------------------------------------------------------------------
# The tree builder balances each group on its own. Groups that arrive early
# get buffers between their mux and its first trunk buffer, two rounds of
# measurement, so that they delay the func and shift paths alike. They
# stood ahead of the mux's A0 on the clk pin's net until run 44, where the
# first buffer of each of three groups loaded that net, which the SDC drives
# from a sg13g2_buf_4: with no buffer added to group 3, its mean rose from
# 2.610 to 2.710 ns between the two rounds on the trial route, and every
# group with it.
proc group_delay_load {mux} {
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "cts: [$mux getName] drives no trunk"
}
for {set round 0} {$round < 2} {incr round} {
    set means {}
    foreach mux $muxes {
        lappend means [mean_arrival [lindex [clock_sinks [[$mux findITerm X] getNet]] 0]]
    }
    set latest [tcl::mathfunc::max {*}$means]
    foreach mux $muxes mean $means {
        set count [expr {round(($latest - $mean) / $buffer_step)}]
        for {set k 0} {$k < $count} {incr k} {
            insert_clock_buffer [group_delay_load $mux] group_clock_delay_[llength [$block getInsts]]
        }
        puts [format "cts: round %d, %s mean %.3f, %d buffers" $round [$mux getName] $mean $count]
    }
    route_estimate
}

# Shift clock inputs
# Each scan clock port reaches its mux's A1 over a path of its own, which
# gets buffers until the mux output arrives as late through A1 as through
# A0. The output is timed with the select held by case analysis, once each
# way, on a probe clock at each scan clock port. Run 22's tree compared the
# input pins and could only add buffers: its first round overshot by 0.10
# ns in groups 0, 1 and 3, and its second, which asked for one buffer
# less, changed nothing. On the routed extraction those groups' shift
# outputs came 0.10 to 0.11 ns after func, while their A1 pins were 0.20
# ns after A0, so the mux's two arcs differ once routed and the output is
# what is compared. A buffer too many is now taken back out.
proc mux_output_arrival {mux select} {
    set select_pin [get_pins [$mux getName]/S]
    set_case_analysis $select $select_pin
    set value [arrival [$mux findITerm X]]
    unset_case_analysis $select_pin
    return $value
}

# The shift delay buffer that drives the mux's A1, or NULL
proc shift_input_buffer {mux} {
    set driver [[[$mux findITerm A1] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {![string match shift_clock_delay_* [$inst getName]]} {
        return NULL
    }
    return $inst
}

# Takes out a shift delay buffer whose output drives A1 alone.
proc remove_shift_buffer {inst mux} {
    take_out_buffer $inst [$mux findITerm A1]
}

for {set group 0} {$group < 4} {incr group} {
    create_clock -name shift_probe_$group -period 40.0 [get_ports scan_clk$group]
}
# A buffer's step is taken as buffer_step until a round has changed the
# mux's input, and then as the change in lag over the buffers added or
# removed: on experiment 22x one buffer moved group 1 by 0.19 ns, so with
# steps of 0.10 ns it went back and forth between 0.106 ns late and
# 0.079 ns early. A measured step is kept through rounds that change
# nothing: in run 23's first tree, group 3 measured 0.203 ns and kept its
# buffers at +0.056 ns, and the next round, back at buffer_step, took one
# out.
set last_lag   {}
set last_count {}
set steps      {}
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach mux $muxes {
        set lag [expr {[mux_output_arrival $mux 0] - [mux_output_arrival $mux 1]}]
        if {[dict exists $last_count $mux] && [dict get $last_count $mux] != 0} {
            set measured [expr {abs(([dict get $last_lag $mux] - $lag) / [dict get $last_count $mux])}]
            dict set steps $mux [expr {max($measured, 0.02)}]
        }
        set step [expr {[dict exists $steps $mux] ? [dict get $steps $mux] : $buffer_step}]
        set count [expr {round($lag / $step)}]
        for {set k 0} {$k < $count} {incr k} {
            insert_clock_buffer [$mux findITerm A1] shift_clock_delay_[llength [$block getInsts]]
            incr changed
        }
        set removed 0
        while {$removed < -$count} {
            set inst [shift_input_buffer $mux]
            if {$inst eq "NULL"} break
            remove_shift_buffer $inst $mux
            incr removed
            incr changed
        }
        dict set last_lag   $mux $lag
        dict set last_count $mux [expr {max($count, 0) - $removed}]
        puts [format "cts: round %d, %s shift output %+.3f ns after func, step %.3f ns, %d buffers added, %d removed" \
                  $round [$mux getName] [expr {-$lag}] $step [expr {max($count, 0)}] $removed]
    }
    if {!$changed} break
    route_estimate
}
foreach mux $muxes {
    puts [format "cts: %s shift output %+.3f ns after func" [$mux getName] \
              [expr {[mux_output_arrival $mux 1] - [mux_output_arrival $mux 0]}]]
}
for {set group 0} {$group < 4} {incr group} {
    delete_clock [get_clocks shift_probe_$group]
}

assign_trunk_rule

# ------------------------------------------------------------------------------
#  Legal placement
# ------------------------------------------------------------------------------
detailed_placement
check_placement -verbose

write_db $build_dir/4_1_cts.odb

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage_timing 4_1_cts
