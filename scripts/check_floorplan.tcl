# ==============================================================================
#  check_floorplan.tcl  placed design against floorplan and scan targets
# ==============================================================================
# Run from the project root: openroad -exit -no_init scripts/check_floorplan.tcl
# FLOW_BUILD names the build folder (default build/flow) and CHECK_ODB the
# database (default its 3_place.odb).
#
# A functional ECO's database is routed and has no placed stage of its own.
# Its placed utilization is then its start's placed figure with the cells
# that the ECO adds and removes: CHECK_START_PLACED and CHECK_START_FINAL
# name the start's placed and final databases, and the check fails on a
# routed database without them.

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database  [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
source flow/settings.tcl

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------
set target_utilization 52.0
set target_aspect      1.3
set target_max_layer   Metal5
set target_scan_cell   sg13g2_sdfrbp_1

# The outline is rounded to whole sites (0.48 um) and rows (3.78 um), which
# moves the utilization by under 0.05 points and the aspect by under 0.002.
set utilization_tolerance 0.1
set aspect_tolerance      0.005

# Scan replacement adds 16.3 um2 a flip-flop and placement repair adds buffers
# after the outline is fixed: about 0.7 points for 4,000 flip-flops and at
# most 2.5 points for repair, so the placed figure may lie up to 3.5 points
# above the target.
set placed_growth_limit 3.5

# The outline was sized for the frozen netlist at 52% and stays as it is.
# Release 2.0's clock gates and their enables add about 22,000 um2 to the
# netlist, 0.2 points, so a netlist may lie up to one point above the target.
set netlist_growth_limit 1.0

set failures 0
proc item {ok name detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set core_area   [expr {$core_width * $core_height}]
set die_width   [um [expr {[$die xMax] - [$die xMin]}]]
set die_height  [um [expr {[$die yMax] - [$die yMin]}]]
set die_area    [expr {$die_width * $die_height}]

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
# The outline (die) was sized at freeze from the utilization and aspect
# targets; the core stands in from it by the flow's margins.
set aspect [expr {$die_width / $die_height}]
item [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] aspect \
    [format "%.4f (die width %.2f um, height %.2f um)" $aspect $die_width $die_height]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
item [expr {[$die xMin] == 0 && [$die yMin] == 0
            && abs([lindex $margins 0] - $flow_core_margin_x) < 1e-6 && abs([lindex $margins 2] - $flow_core_margin_x) < 1e-6
            && abs([lindex $margins 1] - $flow_core_margin_y) < 1e-6 && abs([lindex $margins 3] - $flow_core_margin_y) < 1e-6}] core_margin \
    [format "core stands in by %.2f um west, %.2f south, %.2f east, %.2f north (settings %.2f and %.2f)" \
        {*}$margins $flow_core_margin_x $flow_core_margin_y]
item [expr {abs($flow_utilization - $target_utilization / 100.0) < 1e-9
            && abs($flow_aspect - $target_aspect) < 1e-9}] settings_outline \
    "flow_utilization $flow_utilization, flow_aspect $flow_aspect"

# Netlist area as the floorplan stage measured it, after synthesis and the
# removal of ABC's buffers; the core must hold it at the target.
set record [open $build_dir/floorplan.txt]
set netlist_area [dict get [read $record] cell_area_um2]
close $record

# Cell area as the placed figure counts it: no macro, fill, decap or diode
proc counted_area {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}
        || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
        return 0.0
    }
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend memories $inst
    } else {
        set cell_area [expr {$cell_area + [counted_area $inst]}]
    }
}
set netlist_utilization [expr {100.0 * ($netlist_area + $macro_area) / $die_area}]
item [expr {$netlist_utilization >= $target_utilization - $utilization_tolerance
            && $netlist_utilization <= $target_utilization + $netlist_growth_limit}] utilization_netlist \
    [format "%.3f%% (netlist cells %.0f um2 and macros %.0f um2 over the die's %.0f um2; %.3f%% over the core's %.0f um2)" \
        $netlist_utilization $netlist_area $macro_area $die_area [expr {100.0 * ($netlist_area + $macro_area) / $core_area}] $core_area]

# Count and counted area of the cells of block 'from' that block 'other'
# lacks
proc cells_missing {from other} {
    set count 0
    set area 0.0
    foreach inst [$from getInsts] {
        set inst_area [counted_area $inst]
        if {$inst_area > 0 && [$other findInst [$inst getName]] eq "NULL"} {
            set area [expr {$area + $inst_area}]
            incr count
        }
    }
    return [list $count $area]
}

proc other_block {path} {
    set other [odb::dbDatabase_create]
    odb::read_db $other $path
    return [[$other getChip] getBlock]
}

proc placed_within {utilization} {
    global target_utilization utilization_tolerance placed_growth_limit
    return [expr {$utilization >= $target_utilization - $utilization_tolerance
                  && $utilization <= $target_utilization + $placed_growth_limit}]
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    item [placed_within $placed_utilization] utilization_placed \
        [format "%.3f%% (cells %.0f um2, macros %.0f um2)" $placed_utilization $cell_area $macro_area]
} elseif {![info exists ::env(CHECK_START_PLACED)] || ![info exists ::env(CHECK_START_FINAL)]} {
    item 0 utilization_placed "$database is routed: CHECK_START_PLACED and CHECK_START_FINAL must name its start's databases"
} else {
    # The start's placed cell area, then the cells that the ECO adds to and
    # removes from the start's final database
    set start_cell_area 0.0
    foreach inst [[other_block $::env(CHECK_START_PLACED)] getInsts] {
        set start_cell_area [expr {$start_cell_area + [counted_area $inst]}]
    }
    set start_final [other_block $::env(CHECK_START_FINAL)]
    lassign [cells_missing $block $start_final] added added_area
    lassign [cells_missing $start_final $block] removed removed_area
    set eco_cell_area [expr {$start_cell_area + $added_area - $removed_area}]
    set placed_utilization [expr {100.0 * ($eco_cell_area + $macro_area) / $core_area}]
    item [placed_within $placed_utilization] utilization_placed \
        [format "%.3f%% (start's placed cells %.0f um2, %d cells added %.1f um2, %d removed %.1f um2, macros %.0f um2)" \
            $placed_utilization $start_cell_area $added $added_area $removed $removed_area $macro_area]
}

# ------------------------------------------------------------------------------
#  Memories
# ------------------------------------------------------------------------------
proc memory {name} {
    foreach inst $::memories {
        if {[regexp "^${name}\[./\]u_ram\$" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

# The edge of the outline on which a memory's signal pins lie.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] == [$box yMin]} { dict incr edges south }
        if {[$pin yMax] == [$box yMax]} { dict incr edges north }
        if {[$pin xMin] == [$box xMin]} { dict incr edges west }
        if {[$pin xMax] == [$box xMax]} { dict incr edges east }
    }
    if {[dict size $edges] != 1} {
        return "mixed"
    }
    return [lindex [dict keys $edges] 0]
}

item [expr {[llength $memories] == 10}] memory_count "[llength $memories] memories"

set bank_boxes {}
for {set k 0} {$k < 8} {incr k} {
    set inst [memory u_bank$k]
    if {$inst eq ""} {
        item 0 u_bank$k "not found"
        continue
    }
    set box [$inst getBBox]
    lappend bank_boxes $box
    set north [expr {$k < 4}]
    set want_orient [expr {$north ? "R0" : "MX"}]
    set want_edge   [expr {$north ? "south" : "north"}]
    set flush [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set ok [expr {[$inst getOrient] eq $want_orient && [pin_edge $inst] eq $want_edge && $flush}]
    item $ok u_bank$k [format "%s, pins %s, at (%.3f, %.3f)" [$inst getOrient] [pin_edge $inst] [um [$box xMin]] [um [$box yMin]]]
}
if {[llength $bank_boxes] == 8} {
    set gaps {}
    set ok 1
    foreach row {{0 1 2 3} {4 5 6 7}} {
        if {[[lindex $bank_boxes [lindex $row end]] xMax] != [$core xMax]} {
            set ok 0
        }
        foreach west [lrange $row 0 2] east [lrange $row 1 3] {
            set gap [um [expr {[[lindex $bank_boxes $east] xMin] - [[lindex $bank_boxes $west] xMax]}]]
            lappend gaps [format %.3f $gap]
            if {abs($gap - $flow_bank_gap) > 0.005} {
                set ok 0
            }
        }
    }
    item $ok bank_rows "flush east, gaps $gaps um"
}

set coef  [memory u_coef]
set state [memory u_state]
if {$coef ne "" && $state ne ""} {
    set band_south [[lindex $bank_boxes 4] yMax]
    set band_north [[lindex $bank_boxes 0] yMin]
    set coef_box  [$coef getBBox]
    set state_box [$state getBBox]
    set ok [expr {[pin_edge $coef] eq "south" && [pin_edge $state] eq "north"
                  && [$state_box yMax] < [$coef_box yMin]
                  && [$state_box yMin] > $band_south && [$coef_box yMax] < $band_north
                  && [$coef_box xMin] + [$coef_box xMax] < [$core xMax]
                  && [$state_box xMin] + [$state_box xMax] < [$core xMax]}]
    item $ok band_memories [format "u_coef %s pins %s, u_state %s pins %s, facing channel %.1f um" \
        [$coef getOrient] [pin_edge $coef] [$state getOrient] [pin_edge $state] [um [expr {[$coef_box yMin] - [$state_box yMax]}]]]
}

set faults 0
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box xMin] % 5 != 0 || [$box yMin] % 5 != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        incr faults
    }
    foreach other $memories {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            incr faults
        }
    }
}
item [expr {$faults == 0}] memory_legality "$faults memories outside the core, off the 5 nm grid, unfixed or overlapping"

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------
set halo [expr {round($flow_macro_halo * $dbu)}]
set intruders 0
set rows_inside 0
foreach inst $memories {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            incr rows_inside
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
            incr intruders
        }
    }
}
item [expr {$intruders == 0 && $rows_inside == 0}] macro_halo \
    "$flow_macro_halo um: $rows_inside rows and $intruders cells inside"

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
set covered 0
if {[llength $bank_boxes] == 8} {
    foreach row {{0 1 2 3} {4 5 6 7}} {
        foreach west [lrange $row 0 2] east [lrange $row 1 3] {
            set gap_x0 [[lindex $bank_boxes $west] xMax]
            set gap_x1 [[lindex $bank_boxes $east] xMin]
            set gap_y0 [[lindex $bank_boxes $west] yMin]
            set gap_y1 [[lindex $bank_boxes $west] yMax]
            foreach box $soft {
                if {[$box xMin] <= $gap_x0 && [$box xMax] >= $gap_x1 && [$box yMin] <= $gap_y0 && [$box yMax] >= $gap_y1} {
                    incr covered
                    break
                }
            }
        }
    }
}
item [expr {$covered == 6}] bank_gap_blockages "$covered of 6 gaps under soft blockages"
item [expr {[llength $soft] >= 8}] trunk_corridors "[expr {[llength $soft] - $covered}] soft blockages besides the gaps"

# ------------------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------------------
proc port_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set corner_reach [expr {round(50.0 * $dbu)}]
set misplaced {}
set high_pins {}
set max_level [[$tech findLayer $target_max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [port_side $bterm]
    set box  [$bterm getBBox]
    if {[regexp {^(clk|scan_clk[0-3])$} $name]} {
        set ok [expr {$side in {west south} && [$box xMax] <= $corner_reach && [$box yMax] <= $corner_reach}]
    } elseif {$name eq "rst_n"} {
        set ok [expr {$side eq "west" && [$box yMax] <= 2 * $corner_reach}]
    } elseif {[regexp {^(ain_|aout_)} $name]} {
        set ok [expr {$side eq "west"}]
    } elseif {[regexp {^(jtag_|test_mode$|scan_en$|scan_in|scan_out)} $name]} {
        set ok [expr {$side eq "south"}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced "$name ($side)"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
                lappend high_pins $name
            }
        }
    }
}
item [expr {![llength $misplaced]}] port_sides "[llength [$block getBTerms]] ports, misplaced: [expr {[llength $misplaced] ? [join $misplaced {, }] : {none}}]"

# Pins and the grid: the supply straps' via stacks reach the Metal1 rails on
# the die's edges, with pads on every layer between. A port pin must keep
# the layer's minimum spacing from every supply shape on its own layer.
set edge_reach [expr {round(2.0 * $dbu)}]
set supply_shapes [dict create]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape yMin] > [$die yMin] + $edge_reach && [$shape yMax] < [$die yMax] - $edge_reach
                && [$shape xMin] > [$die xMin] + $edge_reach && [$shape xMax] < [$die xMax] - $edge_reach} continue
            if {![$shape isVia]} {
                dict lappend supply_shapes [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name]
                continue
            }
            # A via's boxes are relative to its origin.
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq "NULL"} continue
                dict lappend supply_shapes [[$box getTechLayer] getName] \
                    [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $name]
            }
        }
    }
}
set pin_clashes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {![dict exists $supply_shapes [$layer getName]]} continue
            set space [$layer getSpacing]
            foreach supply [dict get $supply_shapes [$layer getName]] {
                lassign $supply x0 y0 x1 y1 net
                if {[$shape xMin] < $x1 + $space && [$shape xMax] > $x0 - $space
                    && [$shape yMin] < $y1 + $space && [$shape yMax] > $y0 - $space} {
                    lappend pin_clashes "[$bterm getName] and $net on [$layer getName]"
                    break
                }
            }
        }
    }
}
item [expr {![llength $pin_clashes]}] pins_off_supply \
    "[llength $pin_clashes] port pins within spacing of a supply shape[expr {[llength $pin_clashes] ? ": [join [lrange $pin_clashes 0 9] {, }]" : ""}]"

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------
set min_level [[$tech findLayer $flow_min_signal_layer] getRoutingLevel]
set set_level [[$tech findLayer $flow_max_signal_layer] getRoutingLevel]
item [expr {$min_level >= 1 && $set_level <= $max_level}] settings_layers \
    "signal routing $flow_min_signal_layer to $flow_max_signal_layer"
# Each wire's points, on the layer that the decoder stands on
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]
            && [[$decoder getLayer] getRoutingLevel] > $max_level} {
            incr high_wires
        }
    }
}
item [expr {![llength $high_pins] && $high_wires == 0}] signal_layers \
    "[llength $high_pins] port pins and $high_wires wire points above $target_max_layer"

set supply_layers {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict incr supply_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set layers [lsort [dict keys $supply_layers]]
item [expr {$layers eq [lsort {Metal1 Metal5 TopMetal1 TopMetal2}]}] supply_layers "grid on $layers"

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
# Every register is a scan flip-flop except those clocked from jtag_tck.
# Replacement gives sg13g2_sdfrbp_1, which repair may upsize to its _2.
set tap_clock_nets [list [[$block findBTerm jtag_tck] getNet]]
for {set index 0} {$index < [llength $tap_clock_nets]} {incr index} {
    foreach iterm [[lindex $tap_clock_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tap_clock_nets [$output getNet]
                }
            }
        }
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set scan_types {}
set tap_flops 0
set plain_flops {}
set loose_enables 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *gcp* [$master getName]]} continue
    if {[$master findMTerm SCE] ne "NULL"} {
        incr scan_flops
        dict incr scan_types [$master getName]
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL"} {
            incr loose_enables
        }
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $tap_clock_nets $clock] >= 0} {
        incr tap_flops
    } else {
        lappend plain_flops [$inst getName]
    }
}
item [expr {$flow_scan_cell eq $target_scan_cell}] settings_scan "scan cell $flow_scan_cell"
item [expr {$scan_flops > 0 && [dict exists $scan_types $target_scan_cell] && ![llength $plain_flops] && $loose_enables == 0}] scan_replacement \
    "$scan_flops scan ([join [lmap name [dict keys $scan_types] {string cat [dict get $scan_types $name] " " $name}] {, }]), $tap_flops plain on jtag_tck, [llength $plain_flops] other plain, $loose_enables without SCE"

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures items failed"
    exit 1
}
puts "check_floorplan: all items passed"
