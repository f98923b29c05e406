# ==============================================================================
#  scan.tcl  scan flip-flops in place of plain ones
# ==============================================================================
# Runs ahead of the power grid, because scan_replace crashes on IHP once the
# grid exists. Chains are stitched after global placement.
source flow/scripts/load.tcl
source flow/scripts/clock_walk.tcl

read_stage $build_dir/2_3_pins.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  TAP registers
# ------------------------------------------------------------------------------
# The TAP and the jtag_tck side of the MBIST synchronisers keep their plain
# flip-flops, because they must hold state while the chains shift. They are
# the registers clocked from jtag_tck through buffers and inverters.
set walk [fanout_walk [[$block findBTerm jtag_tck] getNet] [list walk_to_sequential {^sg13g2_(buf|inv)_} {}]]
set tap_registers {}
foreach iterm [lindex $walk 1] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend tap_registers [$iterm getInst]
    }
}
foreach inst $tap_registers {
    $inst setDoNotTouch 1
}
puts "scan: [llength $tap_registers] registers on jtag_tck stay plain"

# ------------------------------------------------------------------------------
#  Replacement
# ------------------------------------------------------------------------------
scan_replace

foreach inst $tap_registers {
    $inst setDoNotTouch 0
}

# ------------------------------------------------------------------------------
#  Scan pins until stitching
# ------------------------------------------------------------------------------
# SCE takes scan_en now. Until the chains are stitched after global placement,
# each SCD loops back from its own Q, so that no scan pin floats and every one
# is timed.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow_scan_cell} continue
    [$inst findITerm SCE] connect $scan_enable
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [$inst getName]_q]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output
    incr scan_count
}
puts "scan: $scan_count scan flip-flops with SCE on scan_en"

set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        dict incr counts [$master getName]
    }
}
dict for {name count} $counts {
    puts [format "scan: %-20s %6d" $name $count]
}

write_db $build_dir/2_4_scan.odb
