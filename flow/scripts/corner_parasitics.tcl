# ==============================================================================
#  corner_parasitics.tcl  extracted parasitics at the corners' spread
# ==============================================================================
# The platform's extraction rules are nominal. The sign-off reads the slow
# corner with 12% more capacitance and the fast corner with 12% less (its
# timing section: the spread of the kit's other rule sets), and the flow
# read its nominal extraction 0.3 to 0.4 ns better than the sign-off did.
# Each corner gets a copy of the nominal SPEF whose capacitance unit carries
# that spread, so that ECO repair and the final report see the sign-off's
# load. Resistance is left nominal, as in the sign-off.
set corner_capacitance {slow 1.12 fast 0.88}

proc read_corner_parasitics {spef} {
    global corner_capacitance
    set channel [open $spef r]
    set text [read $channel]
    close $channel
    set unit [string first "*C_UNIT 1 PF" $text]
    if {$unit < 0} {
        error "corner_parasitics: $spef has no capacitance unit of 1 PF"
    }
    dict for {corner scale} $corner_capacitance {
        set copy [file rootname $spef]_$corner.spef
        set channel [open $copy w]
        puts -nonewline $channel [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $copy
    }
}
