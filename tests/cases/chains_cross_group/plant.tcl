# ==============================================================================
#  plant.tcl  chain element moved into another shift group
# ==============================================================================
# Run from the project root by run.sh. PLANT_ODB is the stitched database,
# PLANT_OUT the copy to write and PLANT_KIND one of:
#   clock  element 10 of chain 5 (group 1) takes its CLK from the leaf net of
#          element 10 of chain 7 (group 3)
#   scan   elements 100 of chains 4 (group 0) and 5 (group 1) swap their SCD
#          nets, so each chain steps into the other's group

read_db $::env(PLANT_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]
}

# Element POSITION of a chain, from scan_in through SCD and Q past buffers
proc element {chain position} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 0} {$step <= $position} {incr step} {
        set pending [list $net]
        set found ""
        while {$found eq "" && [llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    lappend pending [[$inst findITerm X] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                    set found $inst
                }
            }
        }
        if {$found eq ""} {
            error "plant: chain $chain ends before element $position"
        }
        set net [[$found findITerm Q] getNet]
    }
    return $found
}

proc move {iterm net} {
    puts "plant: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
}

switch $::env(PLANT_KIND) {
    clock {
        set moved [element 5 10]
        set leaf [[[element 7 10] findITerm CLK] getNet]
        move [$moved findITerm CLK] $leaf
    }
    scan {
        set first  [[element 4 100] findITerm SCD]
        set second [[element 5 100] findITerm SCD]
        set first_net  [$first getNet]
        set second_net [$second getNet]
        move $first $second_net
        move $second $first_net

        # The link from group 0 into group 1, for the shift hold check
        set link [open $::env(PLANT_OUT).link w]
        puts $link "[[$second getInst] getName]/SCD"
        close $link
    }
    default {
        error "plant: no kind $::env(PLANT_KIND)"
    }
}

write_db $::env(PLANT_OUT)
