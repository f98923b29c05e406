# ==============================================================================
#  timed_sdf.tcl  netlist and SDF of a database for timed simulation
# ==============================================================================
# Run from the project root by scripts/timed_setup.sh, with the settings
# below in the environment.

set database $::env(TIMED_ODB)
set spef     [expr {[info exists ::env(TIMED_SPEF)] ? $::env(TIMED_SPEF) : ""}]
set sdc      $::env(TIMED_SDC)
set corner   $::env(TIMED_CORNER)
set ideal    $::env(TIMED_IDEAL)
set out_dir  $::env(TIMED_OUT)

# The macros are characterised at -55 C for the fast corner, the cells at -40 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set lib_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_macros   {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib
foreach macro $sram_macros {
    read_liberty $lib_dir/sg13g2_sram/lib/${macro}_${sram_corner}.lib
}
read_db $database
write_verilog $out_dir/netlist.v

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc

if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
#  Ideal clocks
# ------------------------------------------------------------------------------
# Before clock tree synthesis one mux or clock gate drives thousands of clock
# pins, and its delay is meaningless. Every arc from the clock ports to the
# register and macro clock pins is set to zero, as the ideal clocks of STA.
set clock_cells {^sg13g2_(buf|inv|mux2|slgcp|lgcp|dlygate)_}
set clock_inputs {A A0 A1 CLK}

proc zero_net {driver net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        sta::set_assigned_delay -net -from $driver -to $load 0.0
        incr count
    }
    return $count
}

if {$ideal} {
    set block [ord::get_db_block]
    set zeroed 0
    set pending {}
    foreach port {clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
        set bterm [$block findBTerm $port]
        lappend pending [list [get_ports $port] [$bterm getNet]]
    }
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] driver net
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        incr zeroed [zero_net $driver $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {![regexp $clock_cells [[$inst getMaster] getName]] || $pin ni $clock_inputs} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set from [get_pins "[$inst getName]/$pin"]
                set to   [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
                sta::set_assigned_delay -cell -from $from -to $to 0.0
                incr zeroed
                lappend pending [list $to [$output getNet]]
            }
        }
    }
    puts "timed_sdf: $zeroed clock arcs set to zero"
    if {$zeroed == 0} {
        error "timed_sdf: no clock arcs found"
    }
}

# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------
write_sdf -divider . -digits 4 $out_dir/netlist.sdf
puts "timed_sdf: $database, corner $corner, [expr {$spef ne "" ? "SPEF $spef" : "placement parasitics"}], [expr {$ideal ? "ideal" : "propagated"}] clocks"
