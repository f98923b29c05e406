# ==============================================================================
#  handoff_views.tcl  hand-off netlists and abstract LEF
# ==============================================================================
source flow/scripts/load.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_stage $build_dir/6_final.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Physical cells
# ------------------------------------------------------------------------------
# Fill, decap, tap, end-cap and antenna cells, found by their LEF class
set physical_classes {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
                      ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_classes && [$master getName] ni $physical_masters} {
        lappend physical_masters [$master getName]
    }
}
if {![llength $physical_masters]} {
    error "handoff_views: no physical cell in $build_dir/6_final.odb"
}
puts "handoff_views: physical cells [lsort $physical_masters]"

# ------------------------------------------------------------------------------
#  Netlists
# ------------------------------------------------------------------------------
# The physical netlist carries the supply connections, without which fill
# and decap cells would have no pins. It is the one that matches the SPEF,
# which names the antenna cells' pins.
write_verilog -include_pwr_gnd $handoff_dir/fdn_core_physical.v
write_verilog -remove_cells $physical_masters $handoff_dir/fdn_core.v

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------
# Every layer that the block draws on is blocked over the whole outline, so
# the top routes no wire across the block and joins it only at its pins and
# supply taps.
write_abstract_lef -bloat_occupied_layers $handoff_dir/fdn_core.lef
