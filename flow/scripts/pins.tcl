# ==============================================================================
#  pins.tcl  port placement by die edge
# ==============================================================================
source flow/scripts/load.tcl

read_stage $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^($pattern)(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# The south row of banks starts where the west strip ends.
set strip_east $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_east [expr {min($strip_east, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}

# ------------------------------------------------------------------------------
#  TopMetal1 straps
# ------------------------------------------------------------------------------
# The pins are placed before the grid exists. The straps' via stacks reach
# the outermost Metal1 rails, one core margin inside the south and north
# edges, with pads on Metal2 to Metal5. With the core at the die edge a pin on
# a strap's x range shorted to the supply (the clk pin did on every routed
# database), and a pin there would still have to be routed past the stack, so
# pins keep 1 um clear of the straps' x ranges.
set strap_clearance 1.0
set strap_excludes {}
for {set centre $flow_tm1_offset} {$centre - $flow_tm1_width / 2 < $die_width} \
        {set centre [expr {$centre + $flow_tm1_pitch / 2}]} {
    set west [expr {max(0, int(floor($centre - $flow_tm1_width / 2 - $strap_clearance)))}]
    set east [expr {min(int(floor($die_width)), int(ceil($centre + $flow_tm1_width / 2 + $strap_clearance)))}]
    foreach edge {bottom top} {
        lappend strap_excludes -exclude $edge:$west-$east
    }
}

# ------------------------------------------------------------------------------
#  Clock corner
# ------------------------------------------------------------------------------
# The core clock and the four shift clocks enter beside the group muxes, in
# the gap between the first two TopMetal1 straps.
set clock_west [expr {int(ceil($flow_tm1_offset + $flow_tm1_width / 2 + $strap_clearance))}]
set clock_east [expr {int(floor($flow_tm1_offset + $flow_tm1_pitch / 2 - $flow_tm1_width / 2 - $strap_clearance))}]
set_io_pin_constraint -region bottom:$clock_west-$clock_east -group -order \
    -pin_names [ports_matching {clk|scan_clk0|scan_clk1|scan_clk2|scan_clk3}]

# ------------------------------------------------------------------------------
#  West edge: reset and audio streams
# ------------------------------------------------------------------------------
set audio_split [expr {round($die_height / 2.0)}]
set_io_pin_constraint -region left:2-30 -pin_names [ports_matching rst_n]
set_io_pin_constraint -region left:60-$audio_split \
    -pin_names [ports_matching {ain_valid|ain_data|ain_ready}]
set_io_pin_constraint -region left:$audio_split-[expr {round($die_height - 20.0)}] \
    -pin_names [ports_matching {aout_valid|aout_data|aout_ready}]

# ------------------------------------------------------------------------------
#  South edge: test access and scan
# ------------------------------------------------------------------------------
set test_east [expr {round($strip_east - $flow_macro_halo - 5.0)}]
set_io_pin_constraint -region bottom:40-$test_east \
    -pin_names [ports_matching {jtag_tck|jtag_tms|jtag_tdi|jtag_trst_n|jtag_tdo|test_mode|scan_en|scan_in|scan_out}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks \
    {*}$strap_excludes

write_db $build_dir/2_3_pins.odb
