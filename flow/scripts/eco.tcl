# ==============================================================================
#  eco.tcl  last repairs on the routed and extracted database
# ==============================================================================
# Slew, setup and hold are repaired on the extraction of the routed design,
# at the sign-off's capacitance spread, with the scan, test and MBIST enables
# released as in the earlier repairs. The changed cells are legalised with
# every unchanged cell locked, and only the nets that the repair touched are
# routed again, together with the clock trunks (see Route below).
source flow/scripts/load.tcl
source flow/scripts/corner_parasitics.tcl
source flow/scripts/diodes.tcl
source flow/scripts/eco_route.tcl

read_stage $build_dir/5_route.odb
set_layer_parasitics
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

# The port delays count from a reference register chosen when the SDC is
# read, so the extraction comes first. Read the other way round, run 20's
# final database gave scan_in[14] +0.059 ns of hold at fast where the
# sign-off found -0.087 ns.
set ::clock_tree_built 1
read_corner_parasitics $build_dir/5_route.spef
read_constraints
report_stage_timing 5_2_eco_before

set block [ord::get_db_block]
eco_snapshot

# Global routing resources as in the global-route stage, so that the nets
# that the repair changes get guides against the same capacity.
set_layer_adjustments

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
#  Shift clock inputs
# ------------------------------------------------------------------------------
# The tree stage matches each group's scan clock path (its scan clock port
# to the group mux's A1) to its func path (A0) on the trial route, in steps
# of one sg13g2_buf_16, which take 0.10 to 0.19 ns at a mux; a group can
# keep a lag of up to half such a step, and its registers then arrive that
# much earlier in shift mode than in func mode, against the register spread
# and stagger of shift mode. Here the mux output is timed again on the
# extraction, through A0 and through A1 with the select held each way by
# case analysis, on a probe clock at the scan clock port. While the shift
# path is earlier by more than half of shift_step, a sg13g2_buf_2 delay
# buffer goes ahead of A1 and the output is timed again, at most
# shift_buffer_limit. Counted in steps of shift_step from the first
# reading, group 2 took three buffers for 0.207 ns on run 44's route and
# came out 0.088 ns late.
set shift_step 0.08
set shift_buffer_limit 8
proc mux_output_arrival {mux select} {
    set select_pin [get_pins [$mux getName]/S]
    set_case_analysis $select $select_pin
    set value [get_property [get_pins [$mux getName]/X] arrival_max_rise]
    unset_case_analysis $select_pin
    return $value
}

# The flow's input buffer on each scan clock port, a sg13g2_buf_1, drives
# the group's shift path, while the clk port drives the muxes' A0 directly.
# Once the tree stage had taken the group delay buffers off the clk port's
# net (run 45), each group's shift output came 0.08 to 0.13 ns after its
# func output on the trial route, and no buffer can take that back. The
# port's input buffer goes, and its load hangs on the port's net.
set input_buffers 0
for {set group 0} {$group < 4} {incr group} {
    set port_net [[$block findBTerm scan_clk$group] getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm X] getNet]
    set moved [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [$output getBTerms]]} continue
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $port_net
    }
    puts "eco: scan_clk$group input buffer [$buffer getName] removed, [llength $moved] loads on the port's net"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr input_buffers
}

set shift_buffers 0
for {set group 0} {$group < 4} {incr group} {
    create_clock -name shift_probe_$group -period 40.0 [get_ports scan_clk$group]
}
for {set group 0} {$group < 4} {incr group} {
    set mux [$block findInst "g_clk\\\[$group\\\].u_clk_mux.u_mux"]
    if {$mux eq "NULL"} {
        error "eco: group mux $group not found"
    }
    set first_lag [expr {[mux_output_arrival $mux 0] - [mux_output_arrival $mux 1]}]
    set lag $first_lag
    for {set count 0} {$count < $shift_buffer_limit && $lag > $shift_step / 2} {incr count} {
        set cell_name eco_shift_delay_${group}_$count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $cell_name]
        set output [odb::dbNet_create $block ${cell_name}_clk]
        $output setSigType CLOCK
        set input [$mux findITerm A1]
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm X] connect $output
        $input disconnect
        $input connect $output
        $buffer setLocation {*}[$mux getLocation]
        $buffer setPlacementStatus PLACED
        incr shift_buffers
        set lag [expr {[mux_output_arrival $mux 0] - [mux_output_arrival $mux 1]}]
    }
    puts [format "eco: group %d shift output %+.3f ns after func, %d delay buffers ahead of A1" \
              $group [expr {-$first_lag}] $count]
}
for {set group 0} {$group < 4} {incr group} {
    puts [format "eco: group %d shift output %+.3f ns after func" $group \
              [expr {[mux_output_arrival [$block findInst "g_clk\\\[$group\\\].u_clk_mux.u_mux"] 1] \
                     - [mux_output_arrival [$block findInst "g_clk\\\[$group\\\].u_clk_mux.u_mux"] 0]}]]
    delete_clock [get_clocks shift_probe_$group]
}
puts "eco: $shift_buffers delay buffers ahead of the shift clock inputs"

# ------------------------------------------------------------------------------
#  Clock pin slew
# ------------------------------------------------------------------------------
# The sign-off holds every register clock pin to 150 ps of slew at the
# typical corner. In run 23 four u_mbist_ctrl registers hung alone from
# upper nets of group 3's register tree, 0.5 to 1.1 mm from the buffer that
# drives them, and three of them were over that limit at typical (171 to
# 191 ps); on this extraction at slow they read 0.182 to 0.237 ns, and no
# other register pin was over 0.150 ns. They were also among the latest
# registers of the block, and a buffer of their own at each (run 23e's
# first ECO) made them 0.03 to 0.04 ns later still: func skew 0.599 ns,
# shift register spread 0.515 ns. Every register clock pin over
# clock_pin_slew at slow, the stricter corner, is therefore moved to the
# nearest leaf net of its own branch (the fanout of the mux or clock gate
# above it, through buffers only, so that it keeps its gate).
#
# The same move serves the other end of the register spread. The clock
# targets want every register of the four groups clocked within 0.5 ns of
# each other in shift mode (the stagger of 2.0 to 3.0 ns between adjacent
# groups rests on it), and in run 23 the earliest registers were a few on
# nets close to an upper buffer: u_bank5.addr_q[8] at 2.355 ns and six of
# group 0 at 2.375 to 2.395 ns in shift mode at slow, against a first
# percentile of 2.49 ns in group 0 and 2.40 ns in group 2, and a latest
# register at 2.843 ns. Every register below the four group muxes
# that arrives more than spread_aim before the latest one is moved in the
# same way, onto a leaf whose own registers arrive at least early_gap after
# that floor; where its branch has none in reach, it stays and is listed.
#
# A leaf qualifies when its driver is a tree buffer (sg13g2_buf_4, _8 or
# _16, never a sg13g2_buf_2 delay buffer, whose drive is sized for the one
# load beside it) within leaf_reach_um of the register, it drives registers
# directly and fewer than leaf_fanout loads, it has taken no other moved
# pin, and every register below it (through buffers, delay cells and clock
# gates) arrives at least leaf_lead before the latest other register of the
# branch. The pin then arrives with the leaf's own registers, and those,
# one load later, stay inside the branch.
#
# Run 23e's second ECO judged a leaf by its driver's arrival and allowed up
# to 32 loads: two pins joined clknet_leaf_457 of group 3, which then drove
# 10 loads against the Liberty fanout limit of 8 (the sign-off holds clock
# nets to it too), and its registers came 0.051 ns later.
source flow/scripts/clock_walk.tcl
set clock_pin_slew  0.150
set leaf_fanout     8
set leaf_reach_um   250
set leaf_reach      [expr {round($leaf_reach_um * [$block getDbUnitsPerMicron])}]
set leaf_lead       0.05
set spread_aim      0.42
set early_gap       0.03

set clock_pin_moves {}
set block_latest -1e9
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
    if {$slew > $clock_pin_slew} {
        lappend clock_pin_moves [list $pin $slew slew]
    }
}
set moved_names [lmap move $clock_pin_moves {get_full_name [lindex $move 0]}]
set group_pins {}
for {set group 0} {$group < 4} {incr group} {
    set mux [$block findInst "g_clk\\\[$group\\\].u_clk_mux.u_mux"]
    if {$mux eq "NULL"} {
        error "eco: group mux $group not found"
    }
    lassign [fanout_walk [[$mux findITerm X] getNet] {walk_through {^sg13g2_(buf|inv|dlygate|slgcp)} {A CLK}}] nets loads
    foreach load $loads {
        set master [[$load getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            lappend group_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
    }
}

# Late registers
# On run 35's first final database the shift tree's insertion read 3.007 ns
# at slow against the specification's 3.0 ns, at u_bank0.ren_q, while the
# ECO stage had read the block's latest register at 2.984 ns in func mode.
# The ceiling is that target less the 0.05 ns that the tree stage keeps in
# hand (specification, section 11.4), so that the step takes the routed
# tree's late tail and leaves its bulk where the tree stage balanced it.
# Every register later than late_ceiling is moved to a leaf of its branch
# whose registers arrive at least leaf_lead before that ceiling, as the
# early registers below are moved to later ones. The leaf's own registers
# are judged, not those behind gates on it: in run 37 such a net of the
# gate tree took u_ain_rx.packet_state_q[1], whose clock then came at
# 2.106 ns, and the skew rose to 0.849 ns.
set late_ceiling 2.95
foreach pin $group_pins {
    if {[get_property $pin arrival_max_rise] > $late_ceiling && [get_full_name $pin] ni $moved_names} {
        lappend clock_pin_moves [list $pin [get_property $pin arrival_max_rise] late]
        lappend moved_names [get_full_name $pin]
    }
}
set pin_arrivals [dict create]
foreach pin $group_pins {
    dict set pin_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
foreach pin $group_pins {
    if {[get_full_name $pin] in $moved_names} continue
    set block_latest [expr {max($block_latest, [get_property $pin arrival_max_rise])}]
}
set early_floor [expr {$block_latest - $spread_aim}]
foreach pin $group_pins {
    if {[get_property $pin arrival_max_rise] < $early_floor && [get_full_name $pin] ni $moved_names} {
        lappend clock_pin_moves [list $pin [get_property $pin arrival_max_rise] early]
        lappend moved_names [get_full_name $pin]
    }
}
puts [format "eco: %d registers below the group muxes, latest %.3f ns, early floor %.3f ns" [llength $group_pins] $block_latest $early_floor]
set taken [dict create]
set late_left {}
set late_left_arrivals {}
set moved_pins [dict create]
foreach move $clock_pin_moves {
    lassign $move pin value reason
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set root  [branch_root $net]
    set latest [lindex [arrivals_below $root $moved_names] 1]
    lassign [fanout_walk $root {walk_through {^sg13g2_buf_} {A}}] branch_nets
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e18
    set best_arrival 0
    foreach candidate $branch_nets {
        if {[$candidate getName] eq [$net getName] || [dict exists $taken [$candidate getName]]} continue
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_(4|8|16)$} [[[$driver getInst] getMaster] getName]]} continue
        if {[llength [$candidate getITerms]] - 1 >= $leaf_fanout} continue
        lassign [[$driver getInst] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance >= $best_distance || $distance > $leaf_reach} continue
        set direct {}
        foreach load [$candidate getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} {
                lappend direct [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
            }
        }
        if {![llength $direct]} continue
        set arrival [lindex [arrivals_below $candidate $moved_names] 1]
        if {$arrival > $latest - $leaf_lead} continue
        if {$reason ne "slew" && [tcl::mathfunc::min {*}$direct] < $early_floor + $early_gap} continue
        if {$reason eq "late" && [tcl::mathfunc::max {*}$direct] > $late_ceiling - $leaf_lead} continue
        set best $candidate
        set best_distance $distance
        set best_arrival $arrival
    }
    if {$best eq "" && $reason eq "early"} {
        puts [format "eco: clock pin %s arrives at %.3f ns, no later leaf net of its branch within %d um" \
                  [get_full_name $pin] $value $leaf_reach_um]
        continue
    }
    if {$best eq "" && $reason eq "late"} {
        puts [format "eco: clock pin %s arrives at %.3f ns, no earlier leaf net of its branch within %d um" \
                  [get_full_name $pin] $value $leaf_reach_um]
        lappend late_left $iterm
        lappend late_left_arrivals $value
        continue
    }
    if {$best eq ""} {
        error "eco: clock pin [get_full_name $pin] [format %.3f $value] ns at slow, no leaf net of its branch within $leaf_reach_um um"
    }
    dict set taken [$best getName] 1
    dict set moved_pins [get_full_name $pin] 1
    puts [format "eco: clock pin %s %s %.3f ns, moved from %s to %s (%d loads before, latest %.3f ns, branch latest %.3f ns), %.0f um from its driver" \
              [get_full_name $pin] [expr {$reason eq "slew" ? "slew" : "arrival"}] $value [$net getName] [$best getName] \
              [expr {[llength [$best getITerms]] - 1}] $best_arrival $latest \
              [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    $iterm disconnect
    $iterm connect $best
}
puts "eco: [llength $clock_pin_moves] clock pins over $clock_pin_slew ns, early or late, [dict size $taken] moved to a leaf net"

# Late branches
# A late register with no earlier leaf in reach is lifted with its branch.
# The buffer two levels above its leaf takes its input one level higher,
# past one buffer, where every register below that buffer is late and the
# net above has fanout room. On run 35 the leaves clkbuf_leaf_82 and
# clkbuf_leaf_85 hung 810 um from clkbuf_5_15_0, the latest registers of
# the block, and their neighbours' leaves had no room.
#
# The lifted buffer's input loads the net above, and every register already
# below that net, other than those below the buffer that the lift passes,
# arrives later with it. A net above takes one lifted branch at most, and
# only when each of those registers arrives at least lift_room before the
# ceiling.
set lift_room 0.10
set lift_targets [dict create]
set lifted [dict create]
foreach iterm $late_left {
    set leaf_driver [[$iterm getNet] getFirstOutput]
    if {$leaf_driver eq "NULL"} continue
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
    if {$parent eq "NULL"} continue
    set branch_driver [$parent getFirstOutput]
    if {$branch_driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$branch_driver getInst] getMaster] getName]]} continue
    set branch_buffer [$branch_driver getInst]
    if {[dict exists $lifted [$branch_buffer getName]]} continue
    set input [$branch_buffer findITerm A]
    set above_driver [[$input getNet] getFirstOutput]
    if {$above_driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$above_driver getInst] getMaster] getName]]} continue
    set target [[[$above_driver getInst] findITerm A] getNet]
    if {$target eq "NULL" || [llength [$target getITerms]] - 1 >= $leaf_fanout} continue
    set target_driver [$target getFirstOutput]
    if {$target_driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$target_driver getInst] getMaster] getName]]} continue
    if {[lindex [arrivals_below $parent {}] 0] < $late_ceiling - 0.10} continue
    if {[dict exists $lift_targets [$target getName]]} continue
    set bypassed {}
    foreach load [lindex [fanout_walk [$input getNet] {walk_through {^sg13g2_(buf|inv|dlygate|slgcp)} {A CLK}}] 1] {
        if {![[[$load getInst] getMaster] isSequential]} continue
        lappend bypassed [get_full_name [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
    }
    if {[lindex [arrivals_below $target $bypassed] 1] > $late_ceiling - $lift_room} continue
    puts [format "eco: branch %s lifted from %s to %s" [$branch_buffer getName] [[$input getNet] getName] [$target getName]]
    $input disconnect
    $input connect $target
    dict set lifted [$branch_buffer getName] 1
    dict set lift_targets [$target getName] 1
}
puts "eco: [llength $late_left] late clock pins without a leaf, [dict size $lifted] branches lifted"

# Early registers
# A late register that finds no earlier leaf and no lift stays late, and
# the register spread counts from it. On run 43's ECO stage 49 such
# registers stayed, u_bank4.wen_q at 3.089 ns in func mode at slow among
# them, while the early floor came from the latest of the others (2.945
# ns), so no register was early against it; on the final database group
# 3's earliest register (u_slot_sched.sum_en, 2.587 ns) stood 0.526 ns
# before its latest (u_bank4.wen_q, 3.113 ns) in shift mode, against the
# test note's 0.5 ns. Leaves with room for one more load are few, since the
# tree builder fills its clusters to the fanout limit of 8. Every register
# below the group muxes that was not moved and arrives more than spread_aim
# before the latest register of all, the late ones left included, gets
# sg13g2_buf_2 delay cells of its own ahead of its clock pin, placed on it,
# one for each register_step by which it is early, at most register_delays.
# Hold is repaired after.
set register_step   0.08
set register_delays 3
set spread_latest [tcl::mathfunc::max $block_latest {*}$late_left_arrivals]
set spread_floor  [expr {$spread_latest - $spread_aim}]
set delayed_registers 0
set register_cells    0
foreach pin $group_pins {
    set name [get_full_name $pin]
    if {[dict exists $moved_pins $name]} continue
    set value [dict get $pin_arrivals $name]
    if {$value >= $spread_floor} continue
    set count [expr {min($register_delays, int(ceil(($spread_floor - $value) / $register_step)))}]
    set iterm [sta::sta_to_db_pin $pin]
    set label [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
    for {set k 0} {$k < $count} {incr k} {
        set cell_name eco_register_delay_${label}_$k
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $cell_name]
        set output [odb::dbNet_create $block ${cell_name}_clk]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm X] connect $output
        $iterm disconnect
        $iterm connect $output
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr register_cells
    }
    incr delayed_registers
}
puts [format "eco: latest register %.3f ns, spread floor %.3f ns, %d registers delayed by %d cells" \
          $spread_latest $spread_floor $delayed_registers $register_cells]

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
# Only nets of the extraction are timed here: a net that the repair makes
# has no wire until it is routed. repair_design is therefore not run. In
# run 18 it buffered 475 nets, and put a sg13g2_buf_1 on 0.25 pF of routed
# read data (1.55 ns of slew once routed). With a placement estimate under
# the extraction it stopped with EST-0104. Sizing keeps each net, and with
# it the net's extraction.
#
# Slew into the memory inputs is repaired by sizing (eco_route.tcl).
memory_slew_repair eco

# ------------------------------------------------------------------------------
#  Gated capture skew
# ------------------------------------------------------------------------------
# Register gates put some capture registers well ahead of their launch
# registers. On run 35's ECO extraction the lane side results
# (g_lane[1].u_lane.pos_next, gate u_cg_side_1) were clocked 0.29 ns before
# the products that feed them, and every path out of them had 8.5 ns to
# spare. On its final database the worst miss, u_addr_unit.q_neg0_q[48] at
# -0.098 ns, was clocked 0.133 ns before its launch register.
# The gate of a capture register on a path with less than skew_margin of
# slack gets sg13g2_buf_2 delay cells ahead of its clock pin, one for each
# skew_step that the path lacks, at most gate_delays, so that the capture
# comes later. The lag of the capture clock behind the launch clock, to
# which the cells were held until run 43, does not bound them: on run 43's
# first route the worst path, u_out_tx.left_q[0] to left_q[50] (-0.241 ns),
# had its capture clock 0.039 ns behind its launch clock at their latest
# arrivals, but the check compares the launch clock's late arrival with the
# capture clock's early one, 0.168 ns apart after the common path's credit,
# and no cell was added. A gate is delayed only by what its own registers
# can give as launch registers with skew_margin to spare, and no register
# below it may then arrive after the latest register of the block, so the
# register spread and insertion do not grow. Paths from the gate's
# registers to registers below the same gate are not counted, since both
# ends move together: the gates of u_out_tx's accumulators each take a
# third of the 53-bit sum, whose carry runs from one to the next, and the
# path above runs from the first gate's registers to the third's.
# Hold is repaired after.
set skew_margin    0.10
set skew_step      0.08
set gate_delays    4
set own_path_limit 500

# The register gate above a register, through buffers only, or ""
proc register_gate {inst} {
    set driver [[branch_root [[$inst findITerm CLK] getNet]] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *u_cg_* [$cell getName]]} {
        return ""
    }
    return $cell
}

# The path ends are read out before any arrival is asked for: a later query
# frees them, and reading one afterwards crashed OpenSTA (signal 11).
set near_misses {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max $skew_margin] {
    lappend near_misses [list [get_property $path endpoint] [get_property $path startpoint] \
                             [get_property $path slack]]
}
set gate_steps [dict create]
foreach miss $near_misses {
    lassign $miss end_pin start_pin slack
    set capture [get_cells -quiet -of_objects $end_pin]
    set launch  [get_cells -quiet -of_objects $start_pin]
    if {![llength $capture] || ![llength $launch]} continue
    set capture [sta::sta_to_db_inst $capture]
    set launch  [sta::sta_to_db_inst $launch]
    if {[$capture findITerm CLK] eq "NULL" || [$launch findITerm CLK] eq "NULL"} continue
    set gate [register_gate $capture]
    if {$gate eq ""} continue
    set steps [expr {min($gate_delays, int(ceil(($skew_margin - $slack) / $skew_step)))}]
    if {$steps < 1} continue
    set name [$gate getName]
    if {![dict exists $gate_steps $name] || [dict get $gate_steps $name] < $steps} {
        dict set gate_steps $name $steps
    }
}

set skew_cells 0
dict for {name steps} $gate_steps {
    set gate [$block findInst $name]
    lassign [fanout_walk [[$gate findITerm GCLK] getNet] {walk_through {^sg13g2_buf_} {A}}] nets loads
    set registers {}
    set latest -1e9
    foreach load $loads {
        if {![[[$load getInst] getMaster] isSequential]} continue
        lappend registers [get_cells [[$load getInst] getName]]
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    if {![llength $registers]} continue
    # Paths that end below the same gate keep their slack when it is
    # delayed, and do not limit it.
    set own [dict create]
    foreach register $registers {
        dict set own [get_full_name $register] 1
    }
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -from $registers \
                      -group_path_count $own_path_limit -endpoint_path_count 1] {
        lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    set out_slack 1e9
    foreach end $ends {
        lassign $end end_pin slack
        set end_cell [get_cells -quiet -of_objects $end_pin]
        if {[llength $end_cell] && [dict exists $own [get_full_name $end_cell]]} continue
        set out_slack [expr {min($out_slack, $slack)}]
    }
    if {$out_slack == 1e9 && [llength $ends] >= $own_path_limit} {
        set out_slack [lindex $ends end 1]
    }
    set room [expr {min($out_slack - $skew_margin, $block_latest - $latest)}]
    set steps [expr {min($steps, int(floor($room / $skew_step)))}]
    puts [format "eco: gate %s, %d delay cells (launch slack %.3f ns, latest register %.3f ns)" \
              $name [expr {max($steps, 0)}] $out_slack $latest]
    for {set k 0} {$k < $steps} {incr k} {
        set cell_name eco_gate_delay_[regsub -all {[^A-Za-z0-9]+} $name _]_$k
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $cell_name]
        set output [odb::dbNet_create $block ${cell_name}_clk]
        $output setSigType CLOCK
        set clock [$gate findITerm CLK]
        [$buffer findITerm A] connect [$clock getNet]
        [$buffer findITerm X] connect $output
        $clock disconnect
        $clock connect $output
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        incr skew_cells
    }
}
puts "eco: [dict size $gate_steps] register gates before late capture, $skew_cells delay cells"
report_stage_timing 5_2_eco_skewed

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
# Setup missed by 0.117 ns on two endpoints and hold by 0.010 ns on two in
# run 16; the margins cover the spread of the reroute. In run 22, with 0.05
# and 0.03 ns, the repair's own view read setup +0.051 and fast hold +0.031
# ns, the extraction read again +0.023 and +0.028, and the final database
# +0.017 and +0.011: 0.034 ns of setup and 0.020 ns of hold lost after the
# repair. The margins are raised by that much and more, so that the final
# slack is a margin rather than a few picoseconds.
#
# Setup is repaired by sizing alone, as in the closing stage, so that every
# net keeps its extraction and the repair's view is the one that the
# extraction then gives. With buffering, pin swaps and gate cloning the
# repair timed each net that it changed on its own global-route estimate,
# and that view was contradicted every time: on run 43 the first round read
# setup at +0.068 ns and the extraction read again -0.153 ns, the second
# round +0.085 and -0.256 ns, and the routed ECO database's own extraction
# -0.313 ns, against -0.241 ns on the first route before the repair.
set eco_setup_options {-setup_margin 0.10 -skip_pin_swap -skip_buffering -skip_gate_cloning
                       -skip_buffer_removal -skip_last_gasp -max_iterations 50}
eco_repair {*}$eco_setup_options
report_stage_timing 5_2_eco_repaired

# Hold repair adds buffers, whose nets have no extraction yet, and resized
# cells change pin loads, so the extraction is read again and the timing
# reported on it, with the nets whose pins changed on their old routes.
read_corner_parasitics $build_dir/5_route.spef
report_stage_timing 5_2_eco_extracted

# Second round
# The repair runs once more on the extraction read again, on which the
# first round's resized cells keep their routed nets, and hold is repaired
# after it.
eco_repair {*}$eco_setup_options
report_stage_timing 5_2_eco_second
read_corner_parasitics $build_dir/5_route.spef
report_stage_timing 5_2_eco_second_extracted

# ------------------------------------------------------------------------------
#  Legalisation and route
# ------------------------------------------------------------------------------
eco_legalise eco
eco_route 5_2_eco

write_db $build_dir/5_2_eco.odb
