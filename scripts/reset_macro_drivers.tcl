# ==============================================================================
#  reset_macro_drivers.tcl  reset of registers driving memory macro inputs
# ==============================================================================
# Run from the project root: openroad -exit -no_init scripts/reset_macro_drivers.tcl
# RESET_ODB names the database (default build/flow/3_place.odb).

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database  [expr {[info exists ::env(RESET_ODB)] ? $::env(RESET_ODB) : "$build_dir/3_place.odb"}]

# ------------------------------------------------------------------------------
#  Rule
# ------------------------------------------------------------------------------
# Every register that reaches a macro address, data, mask or enable pin
# through combinational cells must have its asynchronous reset (and set)
# tied inactive, so the enable registers clear through their D logic alone.
# Reaching rst_n only through u_rst_sync is not enough, because the
# synchronizer asserts asynchronously and would still clear the register
# inside the macro hold window. An input port that reaches such a pin
# without a register fails as well.
set checked_pins {^[AB]_(ADDR|DIN|BM|MEN|WEN|REN)(\[[0-9]+\])?$}
set bist_pins    {^[AB]_BIST_(ADDR|DIN|BM|MEN|WEN|REN|EN)(\[[0-9]+\])?$}
set async_pins   {RESET_B SET_B}

set failures 0
proc item {ok name detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Any error below stops the script with a non-zero exit, so a check that
# cannot run never passes.
if {![file readable $database]} {
    error "reset_macro_drivers: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
puts "database $database"

# ------------------------------------------------------------------------------
#  Netlist helpers
# ------------------------------------------------------------------------------
proc drivers_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port $bterm]
        }
    }
    return $drivers
}

proc is_tie {inst} {
    regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]
}

proc signal_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Fan-in of a net through combinational cells, as a dict of sources:
# "register INST", "port NAME", "tie INST" or "undriven NET".
proc fanin_sources {net} {
    set sources {}
    set seen [dict create $net 1]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drivers [drivers_of $net]
        if {![llength $drivers]} {
            dict set sources [list undriven [$net getName]] 1
        }
        foreach {kind object} [concat {*}$drivers] {
            if {$kind eq "port"} {
                dict set sources [list port [$object getName]] 1
                continue
            }
            set inst [$object getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set sources [list register $inst] 1
            } elseif {[is_tie $inst]} {
                dict set sources [list tie $inst] 1
            } else {
                foreach input [signal_inputs $inst] {
                    if {![dict exists $seen $input]} {
                        dict set seen $input 1
                        lappend pending $input
                    }
                }
            }
        }
    }
    return [dict keys $sources]
}

# Constant on a net through buffers and inverters: 1, 0, or "" when it is not
# a constant.
proc constant_of {net} {
    set invert 0
    while {1} {
        set drivers [drivers_of $net]
        if {[llength $drivers] != 1} {
            return ""
        }
        lassign [lindex $drivers 0] kind object
        if {$kind ne "pin"} {
            return ""
        }
        set master [[[$object getInst] getMaster] getName]
        if {$master eq "sg13g2_tiehi"} {
            return [expr {1 ^ $invert}]
        } elseif {$master eq "sg13g2_tielo"} {
            return [expr {0 ^ $invert}]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [lindex [signal_inputs [$object getInst]] 0]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set invert [expr {!$invert}]
            set net [lindex [signal_inputs [$object getInst]] 0]
        } else {
            return ""
        }
        if {$net eq ""} {
            return ""
        }
    }
}

# Asynchronous pins of a register that are not tied inactive (high).
proc live_async_pins {inst} {
    global async_pins
    set live {}
    foreach pin $async_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [constant_of $net] ne "1"} {
            lappend live $iterm
        }
    }
    return $live
}

proc describe_sources {net} {
    set names {}
    foreach source [fanin_sources $net] {
        lassign $source kind object
        lappend names [expr {$kind eq "register" ? [$object getName] : $kind eq "tie" ? [[$object getMaster] getName] : "$kind $object"}]
    }
    return [join [lsort $names] {, }]
}

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
item [expr {[llength $macros] == 10}] macros "[llength $macros] memory macros, 10 expected"

# ------------------------------------------------------------------------------
#  Drivers of the address, data, mask and enable pins
# ------------------------------------------------------------------------------
set all_registers {}
set bad_registers {}
set total_pins 0
foreach macro $macros {
    set pins 0
    set registers {}
    set ties {}
    set others {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || ![regexp $checked_pins [[$iterm getMTerm] getName]]} continue
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend others "unconnected [[$iterm getMTerm] getName]"
            continue
        }
        foreach source [fanin_sources $net] {
            lassign $source kind object
            switch $kind {
                register { dict set registers $object 1 }
                tie      { dict set ties [[$iterm getMTerm] getName] 1 }
                default  { lappend others "[[$iterm getMTerm] getName] from $kind $object" }
            }
        }
    }
    incr total_pins $pins

    set live 0
    foreach register [dict keys $registers] {
        dict set all_registers $register 1
        if {[llength [live_async_pins $register]]} {
            dict set bad_registers $register [$macro getName]
            incr live
        }
    }
    set name [$macro getName]
    item [expr {$pins > 0 && [dict size $registers] > 0 && ![llength $others]}] "drivers $name" \
        "$pins pins, [dict size $registers] registers, [dict size $ties] pins tied[expr {[llength $others] ? ", [join [lsort -unique $others] {; }]" : ""}]"
    item [expr {[dict size $registers] > 0 && $live == 0}] "reset $name" \
        "[expr {[dict size $registers] - $live}] of [dict size $registers] registers with RESET_B tied high"
}
item [expr {$total_pins > 0 && [dict size $all_registers] > 0 && [dict size $bad_registers] == 0}] total \
    "$total_pins pins, [dict size $all_registers] registers, [dict size $bad_registers] with a live asynchronous reset"

# Each failing register with the source of its reset
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $bad_registers]] {
    foreach iterm [live_async_pins $register] {
        set net [$iterm getNet]
        set from [expr {$net eq "NULL" ? "unconnected" : [describe_sources $net]}]
        puts [format "     %-40s %s %s from %s" [$register getName] [dict get $bad_registers $register] \
            [[$iterm getMTerm] getName] $from]
    }
}

# ------------------------------------------------------------------------------
#  BIST pins, for information
# ------------------------------------------------------------------------------
# The A_BIST and B_BIST pins act only while A_BIST_EN is high, and rst_n
# during a run is followed by the full clear. Their drivers are listed
# without a verdict.
set bist_registers {}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || ![regexp $bist_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach source [fanin_sources [$iterm getNet]] {
            lassign $source kind object
            if {$kind eq "register"} {
                dict set bist_registers $object 1
            }
        }
    }
}
set bist_live 0
foreach register [dict keys $bist_registers] {
    if {[llength [live_async_pins $register]]} {
        incr bist_live
    }
}
puts [format "%-4s %-22s %s" INFO "bist drivers" \
    "[dict size $bist_registers] registers, $bist_live with a live asynchronous reset"]

puts ""
if {$failures} {
    puts "RESET MACRO DRIVERS FAIL: $failures items"
    exit 1
}
puts "RESET MACRO DRIVERS PASS"
