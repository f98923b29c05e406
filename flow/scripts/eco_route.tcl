# ==============================================================================
#  eco_route.tcl  legalisation and rerouting after a repair
# ==============================================================================
# Sourced by eco.tcl and close.tcl. eco_snapshot records each cell's master
# and each net's pins before a repair, and eco_legalise and eco_route then
# place and route only what the repair changed.

# Pins of a net, with the master and place of each cell
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_snapshot {} {
    global eco_masters eco_pins
    set block [ord::get_db_block]
    set eco_masters [dict create]
    foreach inst [$block getInsts] {
        dict set eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    set eco_pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set eco_pins [$net getName] [net_pins $net]
    }
}

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
# Setup with the given options, then hold with a margin of 0.06 ns. Hold is
# repaired with scan_en released, so that shift paths count too.
#
# The setup repair builds a changed net's tree from its global route, and
# stops with RSZ-0074 on a net whose incremental global route reaches only
# some of its pins (run 43: _098774_, 1 of 5 pins, at the ECO stage's first
# repair). Such a net and its driver are then kept out of the repair
# (set_dont_touch), listed, and the repair is run again, at most
# repair_attempts times in all.
set repair_attempts 6
proc eco_repair {args} {
    global repair_attempts
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {repair_timing -setup {*}$args} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt >= $repair_attempts
            || ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '([^']+)' and net '([^']+)'} \
                     $text -> pin net]} {
            error $message
        }
        set db_net [$block findNet $net]
        if {$db_net eq "NULL"} {
            error "eco_repair: RSZ-0074 names net $net, which is not in the design"
        }
        set_dont_touch [get_nets [$db_net getName]]
        set driver [$db_net getFirstOutput]
        if {$driver ne "NULL"} {
            set_dont_touch [get_cells [[$driver getInst] getName]]
        }
        puts "eco_repair: attempt $attempt stopped with RSZ-0074 on net $net (pin $pin), kept out of the repair"
    }
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.06
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
#  Legalisation
# ------------------------------------------------------------------------------
# Only new and resized cells move. A memory pin whose net the repair split
# gets its diode first.
proc eco_legalise {stage} {
    global eco_masters
    set block [ord::get_db_block]
    memory_diodes $stage
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_masters $name] && [dict get $eco_masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $eco_masters $name]} {
            incr added
        } elseif {[dict get $eco_masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    puts "$stage: $added cells added, $resized resized"
}

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------
# A net is touched when it is new, or when its pins, or the master or place
# of a cell on it, have changed. On run 19's database the repair itself had
# taken out the wire of every such net, and any wire left is taken out here.
#
# The clock trunks lose their wires too. The router leaves some pin stubs of
# a trunk at the default width, but when it reads a routed trunk back from
# the database it widens every segment to the clock_trunk rule. On run 19's
# final database, a detailed_route with nothing changed widened 178 stubs on
# 106 trunks, found 255 spacing faults, and left 79 trunks open while it
# cleared them. Routed afresh from their guides, the trunks stay whole.
proc eco_route {stage} {
    global eco_pins build_dir
    set block [ord::get_db_block]
    set touched 0
    set trunks  0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[$net getNonDefaultRule] ne "NULL"} {
            incr trunks
        } elseif {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne [net_pins $net]} {
            incr touched
        } else {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "$stage: $touched nets touched, $trunks clock trunks, $unrouted nets to route"

    global_route -end_incremental -congestion_report_file $build_dir/${stage}_congestion.rpt

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    set route_args [list -output_drc $build_dir/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$route_args

    # Antenna diodes
    route_diode_rounds $stage $route_args
    check_antennas -report_file $build_dir/${stage}_antennas.rpt
}
