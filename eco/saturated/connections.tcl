# SATURATED patch on the 1.0 block

# Patch module and the prefix of its new gates and nets
set patch_top sfb_saturated_patch
set patch_prefix saturated_patch

# Registers of the patch under the names that synthesis of the patched RTL gives them
set patch_registers {
    filter_saturated$_DFF_PN0_  u_sum.filter_saturated$_DFF_PP0_
    event_bit$_DFF_PN0_         u_registers.event_bits[8]$_DFF_PP0_
    clear_select$_DFFE_PN0P_    u_registers.clear_select[9]$_DFFE_PP0P_
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend patch_registers "counter\[$bit\]\$_DFF_PN0_" "u_registers.counter\[9\]\[$bit\]\$_DFF_PP0_"
}

# Inputs, each on the output of a 1.0 register
set patch_inputs {
    advance                u_sum.advance$_DFF_PP0_
    transmit               u_sum.transmit_delay[1]$_DFF_PP0_
    linked_sample          u_crossing.linked_sample$_DFFE_PP0P_
    ring_up_sample         u_crossing.u_sync_ring_reset.stable$_DFF_P_
    busy                   u_crossing.busy$_DFFE_PP0P_
    request_toggle_sample  u_crossing.request_toggle_sample$_DFF_P_
    request_seen           u_crossing.request_seen$_DFFE_PP0P_
    register_step          u_registers.register_step$_DFF_PP0_
}
for {set bit 0} {$bit < 33} {incr bit} {
    lappend patch_inputs "total_i\[$bit\]" "u_sum.total_i\[$bit\]\$_DFF_P_" "total_q\[$bit\]" "u_sum.total_q\[$bit\]\$_DFF_P_"
}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend patch_inputs "request_command\[$bit\]" "u_crossing.held_command\[$bit\]\$_DFFE_PP_"
    lappend patch_inputs "command\[$bit\]" "u_registers.command\[$bit\]\$_DFFE_PP0P_"
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend patch_inputs "request_address\[$bit\]" "u_crossing.held_address\[$bit\]\$_DFFE_PP_"
    lappend patch_inputs "address\[$bit\]" "u_registers.address\[$bit\]\$_DFFE_PP0P_"
}

# Data pins whose 1.0 next state the patch takes in and gives back changed
set patch_intercepts {
    refused_next refused_patched u_registers.response_refused$_DFFE_PP0P_
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend patch_intercepts "data_next\[$bit\]" "data_patched\[$bit\]" "u_registers.data\[$bit\]\$_DFFE_PP_"
}

# Clock, reset and scan enable of the new registers: the trees that reach this 1.0 register, each at the nearest
# leaf with room for one more load
set patch_tree_reference u_registers.counter\[8\]\[0\]\$_DFF_PP0_
