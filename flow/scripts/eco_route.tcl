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
#  Slew at the memory inputs
# ------------------------------------------------------------------------------
# Slew into the memories' inputs was over their Liberty limit of 0.5952 ns
# at slow on six pins in run 16. Each memory input over memory_slew of that
# limit has the cell that drives it sized up one step at a time, three
# rounds at most. The design limit is set to that fraction while the pins
# are listed, and only memory pins are taken from the list; a memory pin's
# own Liberty limit at fast (0.38 ns) is lower and counts where it binds.
# The scan, test and MBIST enables are released, as in the earlier repairs,
# so that the MBIST inputs count. Sizing keeps each net and its extraction.
# The ECO stage runs the repair before its diodes, and the closing stage
# runs it again on the routed diodes of the stage before it.
set memory_slew_limit 0.5952
set memory_slew       0.9

# Every line marked VIOLATED must be read. In run 23 one pin stood at the
# limit with a slack of 0.0000, which the pattern had taken for no
# violation, and the stage stopped on the count.
proc memory_slew_violators {stage} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -digits 4
    set text [utl::redirectStringEnd]
    set block [ord::get_db_block]
    set over {}
    set parsed 0
    set unread {}
    foreach line [split $text "\n"] {
        if {![regexp {VIOLATED} $line]} continue
        # A port has no instance part; it is counted and is no memory pin.
        if {[regexp {^[^/\s]+\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+} $line]} {
            incr parsed
            continue
        }
        if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name pin limit slew]} {
            lappend unread $line
            continue
        }
        incr parsed
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend over [list $name/$pin $slew]
        }
    }
    if {$parsed < [regexp -all -line {VIOLATED} $text]} {
        error "$stage: [regexp -all -line {VIOLATED} $text] slew violations reported, $parsed read;\
               first unread: [lindex $unread 0]"
    }
    return [lsort -unique -index 0 $over]
}

# The next drive strength of a cell, or "" when there is none to use.
proc next_drive {master} {
    if {![regexp {^(sg13g2_\w+?_)([0-9]+)$} $master -> stem drive]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells */${stem}*] {
        set name [get_name $cell]
        if {![regexp "^${stem}(\[0-9\]+)\$" $name -> other] || $other <= $drive
            || [get_property $cell dont_use]} continue
        if {$best eq "" || $other < [lindex $best 1]} {
            set best [list $name $other]
        }
    }
    return [lindex $best 0]
}

# Memory inputs over the fraction, with the enables released; with resize
# set, their drivers are sized up, three rounds at most. Returns the number
# of pins over the fraction at the end.
proc memory_slew_repair {stage {resize 1}} {
    global memory_slew_limit memory_slew
    source constraints/fdn_core_bist_enable.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_case_analysis $bist_enable_pin
    set_max_transition [expr {$memory_slew_limit * $memory_slew}] [current_design]
    for {set round 0} {1} {incr round} {
        set over [memory_slew_violators $stage]
        puts [format "%s: slew round %d, %d memory inputs over %.3f ns" $stage $round [llength $over] \
            [expr {$memory_slew_limit * $memory_slew}]]
        if {![llength $over] || !$resize || $round >= 3} break
        foreach entry $over {
            lassign $entry pin slew
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
            if {[llength $driver] != 1} {
                error "$stage: $pin has no single driver"
            }
            set cell   [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            set bigger [next_drive $master]
            puts [format "%s:   %s %.3f ns, driver %s %s -> %s" $stage $pin $slew \
                [get_full_name $cell] $master [expr {$bigger eq "" ? "none" : $bigger}]]
            if {$bigger ne ""} {
                replace_cell $cell $bigger
            }
        }
    }
    set_max_transition 0.8 [current_design]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_case_analysis 0 $bist_enable_pin
    return [llength $over]
}

# ------------------------------------------------------------------------------
#  Legalisation
# ------------------------------------------------------------------------------
# Only new and resized cells move. A memory pin whose net the repair split
# gets its diode first, in a free slot, and is kept there.
proc eco_legalise {stage} {
    global eco_masters
    set block [ord::get_db_block]
    memory_diodes $stage
    set locked $::memory_diodes_added
    foreach diode $locked {
        $diode setPlacementStatus LOCKED
    }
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
