# ==============================================================================
#  floorplan.tcl  outline sized from the synthesised netlist
# ==============================================================================
source flow/scripts/load.tcl

load_lefs
read_verilog $build_dir/1_synth.v
link_design fdn_core
exclude_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Area from the netlist
# ------------------------------------------------------------------------------
# ABC's delay mapping buffers every long net before any wire exists (about
# half the cells). They are removed here, as the stock flow does, and
# placement repair buffers the real wires, so the outline is sized from the
# logic alone.
set synth_cells [llength [$block getInsts]]
remove_buffers
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
# Width and height are rounded to whole sites and rows, which moves the
# utilization by well under 0.1 points.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $flow_site] ne "NULL"} {
        set site [$lib findSite $flow_site]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area  [expr {($cell_area + $macro_area) / $flow_utilization}]
set height     [expr {sqrt($core_area / $flow_aspect)}]
set width      [expr {$flow_aspect * $height}]
set height     [expr {round($height / $row_height) * $row_height}]
set width      [expr {round($width / $site_width) * $site_width}]
puts [format "floorplan: the netlist alone gives %.2f x %.2f um" $width $height]
set width      $flow_die_width
set height     $flow_die_height

initialize_floorplan -site $flow_site \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $flow_core_margin_x $flow_core_margin_y \
                     [expr {$width - $flow_core_margin_x}] [expr {$height - $flow_core_margin_y}]]

# Routing tracks on the cells' own grid: 0.48 um across, 0.42 um up.
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set core_width  [expr {$width - 2 * $flow_core_margin_x}]
set core_height [expr {$height - 2 * $flow_core_margin_y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d cells from synthesis, %d after buffer removal" $synth_cells [llength [$block getInsts]]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $width $height $core_width $core_height $utilization]

set summary [open $build_dir/floorplan.txt w]
puts $summary [format "synth_cells     %d" $synth_cells]
puts $summary [format "cells           %d" [llength [$block getInsts]]]
puts $summary [format "cell_area_um2   %.1f" $cell_area]
puts $summary [format "macro_area_um2  %.1f" $macro_area]
puts $summary [format "die_width_um    %.2f" $width]
puts $summary [format "die_height_um   %.2f" $height]
puts $summary [format "core_width_um   %.2f" $core_width]
puts $summary [format "core_height_um  %.2f" $core_height]
puts $summary [format "utilization_pct %.3f" $utilization]
close $summary

write_db $build_dir/2_1_floorplan.odb
