# ==============================================================================
#  eco.tcl  hold repair on the routed database
# ==============================================================================
source flow/scripts/load.tcl

set_thread_count 8

read_stage $build_dir/5_route.odb
set_layer_parasitics
set_routing_layers -signal $flow_min_signal_layer-$flow_max_signal_layer -clock Metal4-Metal5

set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
#  Extracted timing
# ------------------------------------------------------------------------------
read_spef $build_dir/5_route.spef
report_stage_timing 5_2_eco_routed

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
# Each net's pins, with their cells' masters, places and orientations, and
# each cell's master are noted, so that only the nets that the repair
# touches lose their wires, and only new or resized cells move in
# legalisation.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set pins_before [net_pins]
global_route -start_incremental

# The scan enable is released, so that the chains' shift paths are held
# too. The flow otherwise times func mode only, with scan_en held at 0.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

global_route -end_incremental

set pins_after [net_pins]
set touched 0
dict for {name members} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $members} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
puts "eco: $added cells added, $touched nets rerouted"

check_placement -verbose

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------
set route_args [list -output_drc $build_dir/5_2_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    puts "eco: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} break
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route {*}$route_args
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/5_2_eco_antennas.rpt

write_db $build_dir/5_2_eco.odb
