# ==============================================================================
#  fdn_core_bist_enable.sdc  MBIST enable register
# ==============================================================================
# mbist_ctrl drives A_BIST_EN and B_BIST_EN of all ten memories from one
# register, bist_en_q. Synthesis names it after a net, so it is found from the
# coefficient memory's pin: from the net's driver back through any buffers
# and inverters that the flow adds. (get_fanin -startpoints_only returns the
# memory itself from that pin, not the register.)
set bist_enable_pin [get_pins -of_objects [get_nets -of_objects [get_pins u_coef.u_ram/A_BIST_EN]] \
    -filter "direction == output"]
while {[llength $bist_enable_pin] == 1} {
    set bist_enable_driver [get_cells -of_objects $bist_enable_pin]
    if {![get_property $bist_enable_driver is_buffer] && ![get_property $bist_enable_driver is_inverter]} {
        break
    }
    set bist_enable_pin [get_pins -of_objects \
        [get_nets -of_objects [get_pins -of_objects $bist_enable_driver -filter "direction == input"]] \
        -filter "direction == output"]
}
if {[llength $bist_enable_pin] != 1 || [get_property $bist_enable_pin lib_pin_name] ne "Q"} {
    error "A_BIST_EN is not driven by exactly one register"
}
