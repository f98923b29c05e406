# ==============================================================================
#  clock_walk.tcl  walk of a clock tree, shared by the scan and tree stages
# ==============================================================================
# Sourced by scan.tcl, scan_stitch.tcl, cts.tcl and eco.tcl.
#
# fanout_walk ROOT PASS walks breadth-first from the net ROOT. Each input pin
# on a reached net is offered to the command PASS (called with the pin); where
# it returns 1, the walk goes on to every output net of that pin's cell. Each
# net is reached once. The result is a list of three lists, all in the order
# reached: the nets, the input pins not passed through (the loads), and the
# input pins passed through. What a walk passes (buffers, inverters, delay
# cells, muxes or clock gates, and at which pins) and what it keeps of the
# loads is its caller's.
proc fanout_walk {root pass} {
    set nets    {}
    set loads   {}
    set passed  {}
    set pending [list $root]
    set visited [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![{*}$pass $iterm]} {
                lappend loads $iterm
                continue
            }
            lappend passed $iterm
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list $nets $loads $passed]
}

# Whether a pin's cell matches the regular expression CELLS and the pin is
# one of PINS (any input pin when PINS is empty).
proc walk_through {cells pins iterm} {
    if {![regexp $cells [[[$iterm getInst] getMaster] getName]]} {
        return 0
    }
    return [expr {![llength $pins] || [[$iterm getMTerm] getName] in $pins}]
}

# The same, except at a register, latch, clock gate or memory, where the
# walk stops.
proc walk_to_sequential {cells pins iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    return [walk_through $cells $pins $iterm]
}

# The net at the head of the branch that NET belongs to: up from NET through
# the buffers (sg13g2_buf_*) that drive it, to the net driven by a mux, a
# clock gate or any other cell.
proc branch_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Earliest and latest arrival over the registers below a net, through
# buffers, inverters, delay cells and clock gates, less the pins in skip.
# Needs a timed design.
proc arrivals_below {net skip} {
    lassign [fanout_walk $net {walk_through {^sg13g2_(buf|inv|dlygate|slgcp)} {A CLK}}] nets loads
    set earliest 1e9
    set latest -1e9
    foreach load $loads {
        if {![[[$load getInst] getMaster] isSequential]} continue
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        if {[get_full_name $pin] in $skip} continue
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list $earliest $latest]
}
