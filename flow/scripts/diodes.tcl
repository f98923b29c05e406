# ==============================================================================
#  diodes.tcl  antenna diode rounds on the routed design
# ==============================================================================
# Global-route repair with a 20% margin left 23 nets over the ratio once the
# router had chosen its layers (worst 263 against 200); its margin is now 30%.
# Diodes are added on the routed nets and the router runs again, three rounds
# at most. The filler comes out first: diodes could not be legalised among it
# (DPL-0036 on all 47 in that session), and with it removed 30 diodes were
# placed with no failure. It goes back once the diodes are placed.
proc route_diode_rounds {stage route_args} {
    for {set round 0} {$round < 3} {incr round} {
        set violations [check_antennas]
        puts "$stage: antenna round $round, $violations nets over the ratio"
        if {$violations == 0} break
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_placement
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement -verbose
        detailed_route {*}$route_args
    }
}

# ------------------------------------------------------------------------------
#  Diodes at the memories
# ------------------------------------------------------------------------------
# The memory abstract shows check_antennas neither the gates nor the wire
# inside a memory, and that wire alone takes up to 41% of the ratio on an
# input, so nets across a memory's edge broke the rule in the GDS while
# check_antennas passed. Every memory input, and every gate that a memory
# output drives, gets an sg13g2_antennanp of its own, placed beside the pin
# (outside the halo at a memory) before the net is routed. A pin that already
# has a diode on its net within diode_reach_um is left as it is, so the step
# can follow any repair that splits such a net.
set diode_reach_um 12.0

proc diode_in_reach {net x y reach} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set box [$inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
        if {hypot($dx, $dy) <= $reach} {
            return 1
        }
    }
    return 0
}

proc memory_diodes {stage} {
    global diode_reach_um flow_macro_halo
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width  [$master getWidth]
    set height [$master getHeight]
    set halo   [expr {round($flow_macro_halo * $dbu)}]
    set core   [$block getCoreArea]

    # Memory inputs, and the cell inputs on each memory output's net
    set targets {}
    foreach memory [$block getInsts] {
        if {![[$memory getMaster] isBlock]} continue
        foreach iterm [$memory getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm getIoType] eq "INPUT"} {
                lappend targets [list $iterm $memory]
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load getIoType] ne "INPUT" || [[$inst getMaster] isBlock]
                    || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
                lappend targets [list $load {}]
            }
        }
    }

    # One diode a pin
    set added 0
    set kept  0
    foreach target $targets {
        lassign $target iterm memory
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach [expr {$diode_reach_um * $dbu}]
        if {$memory ne ""} {
            set reach [expr {$reach + $halo}]
        }
        if {[diode_in_reach $net $x $y $reach]} {
            incr kept
            continue
        }

        # Outside the halo, off the memory edge nearest the pin
        set left   [expr {$x - $width / 2}]
        set bottom [expr {$y - $height / 2}]
        if {$memory ne ""} {
            set edge [$memory getBBox]
            set gaps [list [list south [expr {$y - [$edge yMin]}]] [list north [expr {[$edge yMax] - $y}]] \
                           [list west [expr {$x - [$edge xMin]}]] [list east [expr {[$edge xMax] - $x}]]]
            set side [lindex [lsort -integer -index 1 $gaps] 0 0]
            switch $side {
                south { set bottom [expr {[$edge yMin] - $halo - $height}] }
                north { set bottom [expr {[$edge yMax] + $halo}] }
                west  { set left   [expr {[$edge xMin] - $halo - $width}] }
                east  { set left   [expr {[$edge xMax] + $halo}] }
            }
        }
        set left   [expr {max([$core xMin], min($left,   [$core xMax] - $width))}]
        set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $height))}]

        set name "memory_diode_${stage}_$added"
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect $net
        $diode setLocation $left $bottom
        $diode setPlacementStatus PLACED
        incr added
    }
    puts "$stage: [llength $targets] memory pins and gates, $added diodes added, $kept with one in reach"
    return $added
}
