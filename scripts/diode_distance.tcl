# ==============================================================================
#  diode_distance.tcl  distance of each memory diode from its pin
# ==============================================================================
# Run from the project root with FLOW_BUILD set:
#   DIODE_ODB=build/flow/6_final.odb openroad -exit -no_init scripts/diode_distance.tcl
# For each diode that the flow's memory diode step placed (cells named
# memory_diode_*), the Manhattan distance from its centre to the centre of
# the nearest cell or memory input on its net. Prints the count, the
# median, the 90th and 99th percentiles and the largest, the count over
# each of 20, 40 and 60 um, and the 20 farthest with their pins. A report,
# not a check: it has no target and ends with an error only when it cannot
# read the database or finds no such diode.
source flow/scripts/load.tcl

set database [expr {[info exists ::env(DIODE_ODB)] ? $::env(DIODE_ODB) : "$build_dir/6_final.odb"}]
if {![file exists $database]} {
    error "diode_distance: $database not found"
}
read_stage $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set distances {}
foreach inst [$block getInsts] {
    if {![string match memory_diode_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        error "diode_distance: [$inst getName] is on no net"
    }
    lassign [centre [$inst getBBox]] x y
    set best ""
    set pin  ""
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] getType] eq "CORE_ANTENNACELL" || [$iterm getIoType] ne "INPUT"} continue
        lassign [centre [$iterm getBBox]] px py
        set distance [expr {double(abs($px - $x) + abs($py - $y)) / $dbu}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set pin  [$other getName]/[[$iterm getMTerm] getName]
        }
    }
    if {$best eq ""} {
        error "diode_distance: [$inst getName] shares its net with no input"
    }
    lappend distances [list $best $pin [$inst getName]]
}
if {![llength $distances]} {
    error "diode_distance: no memory diode in $database"
}
set distances [lsort -real -index 0 $distances]
set count [llength $distances]
proc at {fraction} {
    global distances count
    return [lindex $distances [expr {min($count - 1, int($fraction * $count))}] 0]
}
puts [format "diode_distance: %d memory diodes, median %.1f um, 90%% %.1f um, 99%% %.1f um, largest %.1f um" \
          $count [at 0.5] [at 0.9] [at 0.99] [lindex $distances end 0]]
foreach limit {20 40 60} {
    set over 0
    foreach entry $distances {
        if {[lindex $entry 0] > $limit} {
            incr over
        }
    }
    puts "diode_distance: $over over $limit um"
}
foreach entry [lrange [lreverse $distances] 0 19] {
    lassign $entry distance pin name
    puts [format "  %7.1f um  %-40s %s" $distance $pin $name]
}
