# ==============================================================================
#  macros.tcl  memory placement, keep-outs and reserved channels
# ==============================================================================
source flow/scripts/load.tcl

read_stage $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
# Positions below are reckoned from the core's south-west corner, which
# stands in from the die's by the core margins.
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]u_ram\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances match ${name}.u_ram"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Positions are core coordinates, rounded down to the 5 nm manufacturing grid
# (both margins are multiples of it).
proc place_memory {inst x y orientation} {
    global core_x0 core_y0
    set x [expr {$core_x0 + floor($x / 0.005 + 1e-6) * 0.005}]
    set y [expr {$core_y0 + floor($y / 0.005 + 1e-6) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
#  Bank rows
# ------------------------------------------------------------------------------
# Pins of every memory lie on the south edge of its LEF outline: R0 turns them
# south, MX north. Both rows sit flush with the core's east edge, so the west strip
# stays free for the streams, the clock corner and the test logic.
lassign [macro_size [find_macro u_bank0]] bank_width bank_height
set row_width [expr {4 * $bank_width + 3 * $flow_bank_gap}]
set row_west  [expr {$core_width - $row_width}]

for {set k 0} {$k < 4} {incr k} {
    set x [expr {$row_west + $k * ($bank_width + $flow_bank_gap)}]
    place_memory [find_macro u_bank$k] $x [expr {$core_height - $bank_height}] R0
    place_memory [find_macro u_bank[expr {$k + 4}]] $x 0.0 MX
}

# ------------------------------------------------------------------------------
#  Coefficient and state memories
# ------------------------------------------------------------------------------
# Both sit at the west end of the central band with their pins facing its
# middle channel, where the lanes read them. The band height left over is
# split equally between the north interface channel, the middle channel and the
# south interface channel.
set coef  [find_macro u_coef]
set state [find_macro u_state]
lassign [macro_size $coef]  coef_width  coef_height
lassign [macro_size $state] state_width state_height

set band_south $bank_height
set band_north [expr {$core_height - $bank_height}]
set channel    [expr {($band_north - $band_south - $coef_height - $state_height) / 3.0}]

place_memory $state $row_west [expr {$band_south + $channel}] MX
place_memory $coef  $row_west [expr {$band_north - $channel - $coef_height}] R0

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------
# Rows are cut around each memory with its halo, so no cell is placed there.
cut_rows -halo_width_x $flow_macro_halo -halo_width_y $flow_macro_halo

# A soft blockage given in core coordinates.
proc core_blockage {x0 y0 x1 y1} {
    global core_x0 core_y0
    create_blockage -soft -region [list [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] \
                                        [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]]
}

# ------------------------------------------------------------------------------
#  Gaps between banks
# ------------------------------------------------------------------------------
for {set k 0} {$k < 3} {incr k} {
    set x0 [expr {$row_west + ($k + 1) * $bank_width + $k * $flow_bank_gap}]
    set x1 [expr {$x0 + $flow_bank_gap}]
    core_blockage $x0 [expr {$core_height - $bank_height}] $x1 $core_height
    core_blockage $x0 0.0 $x1 $bank_height
}

# ------------------------------------------------------------------------------
#  Clock trunk corridors
# ------------------------------------------------------------------------------
# Kept free for the trunks of the four group trees: one runs north from the
# clock corner through the west strip to the middle of the band, the other
# east along the middle channel to the east edge.
set trunk_half   [expr {$flow_trunk_width / 2.0}]
set trunk_x      [expr {$row_west / 2.0}]
set band_middle  [expr {$band_south + $channel + $state_height + $channel / 2.0}]

core_blockage [expr {$trunk_x - $trunk_half}] 0.0 \
              [expr {$trunk_x + $trunk_half}] [expr {$band_middle + $trunk_half}]
core_blockage [expr {$trunk_x - $trunk_half}] [expr {$band_middle - $trunk_half}] \
              $core_width [expr {$band_middle + $trunk_half}]

# ------------------------------------------------------------------------------
#  Legality
# ------------------------------------------------------------------------------
# Each memory must lie inside the core, on the manufacturing grid, and apart
# from every other memory.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
set faults 0
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macros: [$inst getName] lies outside the core"
        incr faults
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
        puts "macros: [$inst getName] is off the manufacturing grid"
        incr faults
    }
    if {![$inst isPlaced]} {
        puts "macros: [$inst getName] is not placed"
        incr faults
    }
    foreach other $memories {
        if {$other == $inst || [$other getName] < [$inst getName]} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "macros: [$inst getName] overlaps [$other getName]"
            incr faults
        }
    }
}
if {$faults > 0} {
    error "macros: $faults placement faults"
}

foreach inst $memories {
    set box [$inst getBBox]
    puts [format "macros: %-16s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $build_dir/2_2_macros.odb
