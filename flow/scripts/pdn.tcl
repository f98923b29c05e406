# ==============================================================================
#  pdn.tcl  power grid and its supply taps
# ==============================================================================
source flow/scripts/load.tcl

read_stage $build_dir/2_4_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_y0     [expr {double([$core yMin]) / $dbu}]

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------
# The memories' array supply VDDARRAY! shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------
# Metal1 rails join the TopMetal1 straps by via stacks. TopMetal2 runs only
# along the north and south edges, where the chip's straps feed it.
set m5_width   2.2
set m5_pitch   37.8
set tm1_width  $flow_tm1_width
set tm1_pitch  $flow_tm1_pitch
set tm2_width  20.0
set tm2_space  6.0
set tm2_margin 2.0
set tm2_pitch  [expr {$core_height - 2 * $tm2_margin - 2 * $tm2_width - $tm2_space}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Stripe offsets count from the core's south-west corner. The TopMetal1
# straps keep flow_tm1_offset from the die's west edge, where pins.tcl keeps
# the pins clear of them.
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -offset [expr {$flow_tm1_offset - $core_x0}]

# Offsets are to the strap centres. VDD takes the outer strap on the south
# edge and the inner one on the north edge, VSS the other two, with the pitch
# chosen so that each pair ends tm2_margin inside the core's edge.
set vdd_south [expr {$tm2_margin + $tm2_width / 2}]
set vss_south [expr {$vdd_south + $tm2_width + $tm2_space}]
set vdd_north [expr {$vdd_south + $tm2_pitch}]
set vss_north [expr {$vss_south + $tm2_pitch}]
add_pdn_stripe -grid core -layer TopMetal2 -nets VDD -width $tm2_width -pitch $tm2_pitch -offset $vdd_south
add_pdn_stripe -grid core -layer TopMetal2 -nets VSS -width $tm2_width -pitch $tm2_pitch -offset $vss_south

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
#  Memories
# ------------------------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run upright on Metal4 over each memory. Metal5
# straps cross them over the memories' whole area and rise to TopMetal1.
# Over the cells Metal5 would run beside the Metal1 rails and join nothing
# (pdngen then leaves the rails between its straps unconnected, PDN-0179), so
# it is left there to the signal routes.
define_pdn_grid -name memories -macro -cells $sram_macros -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [expr {$m5_pitch / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
#  Supply taps
# ------------------------------------------------------------------------------
# Three taps per rail on each edge strap, at the middle of each third of the
# core width, in die coordinates.

set taps [open $build_dir/power_sources.toml w]
puts $taps "\[power\]"
foreach net {VDD VSS} rows [list [list $vdd_south $vdd_north] [list $vss_south $vss_north]] {
    set points {}
    foreach y $rows {
        foreach third {1 3 5} {
            lappend points [format {["TopMetal2", %.3f, %.3f]} \
                [expr {$core_x0 + $core_width * $third / 6.0}] [expr {$core_y0 + $y}]]
        }
    }
    puts $taps "sources.$net = \[[join $points {, }]\]"
}
close $taps

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
# Every supply pin, the memories' included, must be on its net and reach the
# grid.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[$mterm getName] has no net"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "pdn: $unconnected supply pins without a net"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/pdn_$net.rpt
}

write_db $build_dir/2_5_pdn.odb
