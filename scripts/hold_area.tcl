# ==============================================================================
#  hold_area.tcl  hold buffer area against standard-cell area
# ==============================================================================
# Run from the project root: openroad -exit -no_init scripts/hold_area.tcl
# HOLD_ODB names the database (default build/flow/6_final.odb) and
# HOLD_LIMIT the largest share of cell area (0.10).

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database  [expr {[info exists ::env(HOLD_ODB)]   ? $::env(HOLD_ODB)   : "$build_dir/6_final.odb"}]
set limit     [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 0.10}]

if {![file readable $database]} {
    error "hold_area: $database not found"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "hold_area: $database holds no design"
}
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Cell classes
# ------------------------------------------------------------------------------
# Cell area leaves out the macros and the physical-only cells, by LEF class:
# fillers and the decaps placed as fillers (CORE SPACER), antenna diodes
# (CORE ANTENNACELL), well taps and end caps, which this kit does not use.
set excluded {BLOCK CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
              ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counted  {CORE CORE_TIEHIGH CORE_TIELOW}

set cell_area  0.0
set hold_area  0.0
set hold_count 0
set hold_masters [dict create]
set left_out     [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
        set type BLOCK
    }
    if {$type in $excluded} {
        dict incr left_out $type
        continue
    }
    if {$type ni $counted} {
        error "hold_area: [$inst getName] is a [$master getName] of class $type"
    }
    set cell_area [expr {$cell_area + $area}]

    # repair_timing -hold names each buffer it inserts hold<N>, a form that
    # no other step of the flow uses, and the name stays when a later repair
    # resizes the cell.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            error "hold_area: [$inst getName] is a [$master getName], not a buffer"
        }
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
# A routed database of this flow always went through hold repair, so finding
# no hold buffer means the names above no longer hold.
if {$cell_area <= 0.0} {
    error "hold_area: $database holds no standard cells"
}
if {$hold_count == 0} {
    error "hold_area: no instance named hold<N> in $database"
}

puts "hold_area: $database"
dict for {type count} $left_out {
    puts [format "  %-24s %8d  left out" $type $count]
}
dict for {name count} $hold_masters {
    puts [format "  %-24s %8d  hold buffers" $name $count]
}
set share [expr {$hold_area / $cell_area}]
puts [format "  %-24s %14.1f um2" "standard-cell area" $cell_area]
puts [format "  %-24s %14.1f um2" "hold buffer area" $hold_area]
puts [format "%-4s hold_buffer_share %6.2f %%   at most %.1f %% of standard-cell area" \
    [expr {$share <= $limit ? "PASS" : "FAIL"}] [expr {100.0 * $share}] [expr {100.0 * $limit}]]
if {$share > $limit} {
    exit 1
}
