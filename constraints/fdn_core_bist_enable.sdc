# ==============================================================================
#  fdn_core_bist_enable.sdc  MBIST enable register
# ==============================================================================
# mbist_ctrl drives A_BIST_EN and B_BIST_EN of all ten memories from one
# register, bist_en_q. It is found from the coefficient memory's pin, through
# any buffers that the flow adds, because synthesis names it after a net.
set bist_enable_register [get_fanin -to [get_pins u_coef.u_ram/A_BIST_EN] -startpoints_only -flat -only_cells]
if {[llength $bist_enable_register] != 1} {
    error "A_BIST_EN is not driven by exactly one register"
}
set bist_enable_pin [get_pins -of_objects $bist_enable_register -filter "name == Q"]
