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
# output drives, gets an sg13g2_antennanp of its own before the net is
# routed.
#
# Each diode goes in the free row slot nearest its pin, found on a map of
# the rows' sites, so that legalisation has nothing to move: placed at the
# pin and left to the legaliser, run 47's diodes lay a median of 26 um and
# up to 80 um from their pins along the crowded memory edges. Rows are cut
# at each memory's halo, so every slot lies outside it.
#
# A net keeps as many diodes as it has such pins: the step adds a diode for
# each pin beyond the diodes that its net already carries, to the pins
# farthest from them, so it can follow any repair that splits a net. Judged
# by distance from the pin instead, run 47's ECO stage took the diodes that
# legalisation had moved for missing and added a second one to 2,192 pins.
set diode_slot_rows 12

# Free-site map of the rows: for each row segment its bottom, top, first
# site's x, site width, orientation and a string with a "1" for each
# taken site. Every placed cell but the memories is counted.
proc diode_row_map {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set count [expr {([$box xMax] - [$box xMin]) / $site_width}]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] $site_width [$row getOrient] \
                          [string repeat 0 $count]]
    }
    set by_bottom [dict create]
    set index 0
    foreach row $rows {
        dict lappend by_bottom [lindex $row 0] $index
        incr index
    }
    set bottoms [lsort -integer [dict keys $by_bottom]]
    set height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        set first_row [expr {int(floor(double([$box yMin] - [lindex $bottoms 0]) / $height))}]
        set last_row  [expr {int(floor(double([$box yMax] - 1 - [lindex $bottoms 0]) / $height))}]
        for {set r $first_row} {$r <= $last_row} {incr r} {
            set bottom [expr {[lindex $bottoms 0] + $r * $height}]
            if {![dict exists $by_bottom $bottom]} continue
            foreach k [dict get $by_bottom $bottom] {
                lassign [lindex $rows $k] y0 y1 x0 site_width orient taken
                set first [expr {max(0, ([$box xMin] - $x0) / $site_width)}]
                set last  [expr {min([string length $taken], ([$box xMax] - $x0 + $site_width - 1) / $site_width) - 1}]
                if {$last < $first} continue
                lset rows $k 5 [string replace $taken $first $last [string repeat 1 [expr {$last - $first + 1}]]]
            }
        }
    }
    return [list $rows $by_bottom $bottoms $height]
}

# The free slot of the given width nearest (x, y) over the diode_slot_rows
# rows above and below, as {cost row site}, or {} when there is none.
proc diode_slot {map x y width} {
    global diode_slot_rows
    lassign $map rows by_bottom bottoms height
    set best {}
    set centre_row [expr {int(floor(double($y - [lindex $bottoms 0]) / $height))}]
    set first_bottom [lindex $bottoms 0]
    for {set r [expr {$centre_row - $diode_slot_rows}]} {$r <= $centre_row + $diode_slot_rows} {incr r} {
        set bottom [expr {$first_bottom + $r * $height}]
        if {![dict exists $by_bottom $bottom]} continue
        set dy [expr {abs($bottom + $height / 2 - $y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        foreach k [dict get $by_bottom $bottom] {
            lassign [lindex $rows $k] y0 y1 x0 site_width orient taken
            set sites [expr {($width + $site_width - 1) / $site_width}]
            set free [string repeat 0 $sites]
            set start [expr {int(round(double($x - $width / 2 - $x0) / $site_width))}]
            set start [expr {max(0, min($start, [string length $taken] - $sites))}]
            if {$start < 0} continue
            foreach site [list [string first $free $taken $start] \
                               [string last $free $taken [expr {$start + $sites - 1}]]] {
                if {$site < 0} continue
                set dx [expr {abs($x0 + $site * $site_width + $width / 2 - $x)}]
                set cost [expr {$dx + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $k $site]
                }
            }
        }
    }
    return $best
}

proc memory_diodes {stage} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width  [$master getWidth]

    # Memory inputs, and the cell inputs on each memory output's net, by net
    set targets [dict create]
    set target_count 0
    foreach memory [$block getInsts] {
        if {![[$memory getMaster] isBlock]} continue
        foreach iterm [$memory getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm getIoType] eq "INPUT"} {
                dict lappend targets [$net getName] $iterm
                incr target_count
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load getIoType] ne "INPUT" || [[$inst getMaster] isBlock]
                    || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
                dict lappend targets [$net getName] $load
                incr target_count
            }
        }
    }

    # The pins of each net beyond its diodes, farthest from them first: each
    # diode on the net is given to the nearest pin not yet given one.
    set wanting {}
    set served 0
    dict for {name pins} $targets {
        set net [$block findNet $name]
        set diodes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                set box [$inst getBBox]
                lappend diodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        set open {}
        foreach iterm [lsort -unique $pins] {
            set box [$iterm getBBox]
            lappend open [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        foreach diode $diodes {
            if {![llength $open]} break
            lassign $diode dx dy
            set nearest 0
            set nearest_distance {}
            for {set k 0} {$k < [llength $open]} {incr k} {
                lassign [lindex $open $k] iterm x y
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$nearest_distance eq "" || $distance < $nearest_distance} {
                    set nearest $k
                    set nearest_distance $distance
                }
            }
            set open [lreplace $open $nearest $nearest]
            incr served
        }
        lappend wanting {*}$open
    }

    # Each in the free slot nearest its pin
    set map [diode_row_map]
    set added 0
    set distances {}
    set ::memory_diodes_added {}
    foreach entry [lsort -index 1 -integer [lsort -index 2 -integer $wanting]] {
        lassign $entry iterm x y
        set slot [diode_slot $map $x $y $width]
        if {![llength $slot]} {
            error "$stage: no free row slot within reach of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign $slot cost k site
        lassign [lindex $map 0 $k] y0 y1 x0 site_width orient taken
        set sites [expr {($width + $site_width - 1) / $site_width}]
        lset map 0 $k 5 [string replace $taken $site [expr {$site + $sites - 1}] [string repeat 1 $sites]]

        set name "memory_diode_${stage}_$added"
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setOrient $orient
        $diode setLocation [expr {$x0 + $site * $site_width}] $y0
        $diode setPlacementStatus PLACED
        lappend ::memory_diodes_added $diode
        lappend distances [expr {double($cost) / $dbu}]
        incr added
    }
    set distances [lsort -real $distances]
    if {[llength $distances]} {
        set median [lindex $distances [expr {[llength $distances] / 2}]]
        set farthest [lindex $distances end]
    } else {
        set median 0.0
        set farthest 0.0
    }
    puts [format "%s: %d memory pins and gates, %d served by a diode on their net, %d diodes added, %.1f um from the pin at the median and %.1f um at most" \
              $stage $target_count $served $added $median $farthest]
    return $added
}

# Legalisation that keeps the diodes of the last memory_diodes step in their
# slots, so that cells the repairs added make room around them.
proc legalise_keeping_diodes {} {
    set kept {}
    foreach diode $::memory_diodes_added {
        if {[$diode getPlacementStatus] eq "PLACED"} {
            $diode setPlacementStatus LOCKED
            lappend kept $diode
        }
    }
    detailed_placement
    foreach diode $kept {
        $diode setPlacementStatus PLACED
    }
}
