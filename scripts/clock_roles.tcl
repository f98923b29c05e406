# ==============================================================================
#  clock_roles.tcl  role of every clock cell and register's clock source
# ==============================================================================
# Writes CLOCK_ROLES_OUT, a table of every cell of the clk and jtag_tck trees
# and every register below them: the cell's role (leaf, upper, gate, mux,
# register, memory), the cell that drives its clock pin, the nearest clock
# gate above it and the count of register clock pins that it drives.
source flow/scripts/clock_walk.tcl

foreach name {CLOCK_ROLES_ODB CLOCK_ROLES_OUT} {
    if {![info exists ::env($name)]} {
        puts "CLOCK ROLES FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(CLOCK_ROLES_ODB)
set block [ord::get_db_block]

# Clock network
set through {^sg13g2_(buf|inv|dlygate|mux2|slgcp)}
set rows {}
set gate_above [dict create]
set walked 0
foreach port {clk jtag_tck} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "CLOCK ROLES FAIL: port $port not found"
        exit 1
    }
    lassign [fanout_walk [$bterm getNet] [list walk_through $through {A A0 A1 CLK}]] nets loads passed
    incr walked [llength $nets]

    # Nearest gate above each net, in walk order from the port down
    dict set gate_above [[$bterm getNet] getName] -
    foreach iterm $passed {
        set inst [$iterm getInst]
        set above [dict get $gate_above [[$iterm getNet] getName]]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set above [$inst getName]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict set gate_above [[$output getNet] getName] $above
            }
        }
    }

    foreach iterm $passed {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set registers 0
        set memories 0
        if {$output ne "" && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set load_master [[$load getInst] getMaster]
                if {[$load_master isBlock]} {
                    incr memories
                } elseif {[$load_master isSequential]} {
                    incr registers
                }
            }
        }
        if {$master eq "sg13g2_slgcp_1"} {
            set role gate
        } elseif {[string match sg13g2_mux2* $master]} {
            set role mux
        } elseif {$registers || $memories} {
            set role leaf
        } else {
            set role upper
        }
        set driver [[$iterm getNet] getFirstOutput]
        set driver [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
        lappend rows [list [$inst getName] $master $role $driver \
                          [dict get $gate_above [[$iterm getNet] getName]] $registers]
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set role memory
        } elseif {[$master isSequential]} {
            set role register
        } else {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        set driver [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
        lappend rows [list [$inst getName] [$master getName] $role $driver \
                          [dict get $gate_above [[$iterm getNet] getName]] 0]
    }
}
if {!$walked} {
    puts "CLOCK ROLES FAIL: no clock net walked"
    exit 1
}

set out [open $::env(CLOCK_ROLES_OUT) w]
puts $out "instance\tcell\trole\tdriver\tgate\tregisters"
foreach row $rows {
    puts $out [join $row \t]
}
close $out
puts "CLOCK ROLES: [llength $rows] cells written to $::env(CLOCK_ROLES_OUT)"
