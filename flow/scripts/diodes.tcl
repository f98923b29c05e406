# ==============================================================================
#  diodes.tcl  antenna diode rounds on the routed design
# ==============================================================================
# Global-route repair with a 20% margin left 23 nets over the ratio once the
# router had chosen its layers (worst 263 against 200); its margin is now 30%.
# Diodes are added on the routed nets and the router runs again, three rounds
# at most. The filler comes out first: diodes could not be legalised among it
# (DPL-0036 on all 47 in that session), and with it removed 30 diodes were
# placed with no failure. It goes back once the diodes are placed.
proc route_diode_rounds {stage route_args} {
    for {set round 0} {$round < 3} {incr round} {
        set violations [check_antennas]
        puts "$stage: antenna round $round, $violations nets over the ratio"
        if {$violations == 0} break
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_placement
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement -verbose
        detailed_route {*}$route_args
    }
}
