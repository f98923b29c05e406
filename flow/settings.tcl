# ==============================================================================
#  settings.tcl  fdn_core floorplan and flow settings
# ==============================================================================
# Read by every stage and by scripts/check_floorplan.tcl.

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
# The outline was sized at RTL freeze from 52% utilization at 1.3:1, and is
# held since then, so that a netlist change after freeze moves no port,
# strap or supply tap.
set flow_utilization      0.52
set flow_aspect           1.3
set flow_site             CoreSite
set flow_die_width        3646.08
set flow_die_height       2804.76

# The core stands in from the die by one row at the south and north edges and
# by two sites at the west and east edges. Cells drawn to their abutment
# boundary reach past it (NWell by 0.24 um at a row's ends, the Metal1 rails
# and their via stacks by up to 0.63 um at the rows' edges), so with the core
# at the die edge the layout reached out of the outline that a top places by.
set flow_core_margin_x    0.96
set flow_core_margin_y    3.78

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
set flow_bank_gap         40.0
set flow_macro_halo       10.0
set flow_trunk_width      20.0

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------
# TopMetal1 straps, VSS and VDD in turn, offset from the die's west edge to
# the first strap's centre. pins.tcl keeps the edge pins clear of them.
set flow_tm1_width        6.0
set flow_tm1_pitch        75.6
set flow_tm1_offset       18.9

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
set flow_min_signal_layer Metal2
set flow_max_signal_layer Metal5

# Share of each layer's global-route capacity held back. Metal2 is kept the
# least crowded, because crowding there slows the detailed router most.
set flow_layer_adjustments {
    Metal2        0.65
    Metal3        0.5
    Metal4-Metal5 0.15
}

proc set_layer_adjustments {} {
    global flow_layer_adjustments
    dict for {layers adjustment} $flow_layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
set flow_scan_cell        sg13g2_sdfrbp_1

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set flow_place_density    0.60
