# ==============================================================================
#  global_place.tcl  global placement against the reserved channels
# ==============================================================================
source flow/scripts/load.tcl

read_stage $build_dir/2_5_pdn.odb
set_layer_parasitics
set_signal_layers

set ::clock_tree_built 0
read_constraints

# ------------------------------------------------------------------------------
#  Read capture registers
# ------------------------------------------------------------------------------
# The read path binds (9.0 ns from clock to data out at slow), and the placer
# left capture registers up to 200 um from their pins, with buffers on the
# way. Each register goes in one of the rows next to its memory's pin edge,
# as near its pin as the rows allow, and is held there (FIRM) through global
# placement. It is released afterwards, because repair may size it up, and
# the legaliser cannot make room beside a fixed cell.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}

set capture_count 0
set capture_worst 0.0
set capture_registers {}
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set box [$memory getBBox]

    # Capture registers, each the only load of one read data pin
    set captures {}
    set pin_y {}
    foreach iterm [$memory getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
            }
        }
        if {![llength $loads]} continue
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "global_place: [$memory getName]/[[$iterm getMTerm] getName] is not loaded by one register D pin"
        }
        set pin_box [$iterm getBBox]
        lappend captures [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[lindex $loads 0] getInst]]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    if {![llength $captures]} continue

    # The four rows nearest the pin edge, outside the halo
    set halo [expr {round($flow_macro_halo * $dbu)}]
    set below [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
    set rows {}
    foreach segment $row_segments {
        lassign $segment y x0 x1 orient y1
        if {$x1 <= [$box xMin] - $halo || $x0 >= [$box xMax] + $halo} continue
        if {$below && $y1 <= [$box yMin] - $halo} {
            lappend rows [list [expr {[$box yMin] - $y1}] $y $x0 $x1 $orient]
        } elseif {!$below && $y >= [$box yMax] + $halo} {
            lappend rows [list [expr {$y - [$box yMax]}] $y $x0 $x1 $orient]
        }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 3]
    set row_end {}
    foreach row $rows {
        lappend row_end [lindex $row 2]
    }

    # Greedy by pin order: the slot nearest the pin over the free rows
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x inst
        set width [[$inst getMaster] getWidth]
        set best {}
        for {set k 0} {$k < [llength $rows]} {incr k} {
            lassign [lindex $rows $k] gap y x0 x1 orient
            set x [expr {$pin_x - $width / 2}]
            set x [expr {max($x, [lindex $row_end $k])}]
            set x [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width > $x1} continue
            set cost [expr {abs($x + $width / 2 - $pin_x) + $gap}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $k $x $y $orient]
            }
        }
        if {![llength $best]} {
            error "global_place: no row slot for [$inst getName] at [$memory getName]"
        }
        lassign $best cost k x y orient
        lset row_end $k [expr {$x + $width}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend capture_registers $inst
        incr capture_count
        set capture_worst [expr {max($capture_worst, double($cost) / $dbu)}]
    }
}
puts [format "global_place: %d read capture registers placed, farthest %.1f um from its pin" $capture_count $capture_worst]

# Timing-driven: with wire length alone, the lane multipliers and the
# address unit's Lagrange products missed setup by 1.16 ns at global route.
global_placement -density $flow_place_density -timing_driven

foreach inst $capture_registers {
    $inst setPlacementStatus PLACED
}

write_db $build_dir/3_1_global_place.odb
