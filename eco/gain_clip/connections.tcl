# Release 2.3 metal-only change: the gain stage's clip event on 2.2's spare cells

# Nets that the change taps, each found from a register of the 2.2 netlist. The gain stage's saturation forms the
# rounded value's sign (the D of gain_i[11] and gain_q[11]) and, from it and the next bit, the two selects that
# force the output to its positive or negative bound. I takes them as a NAND2 (low on a negative clip) and an OR2
# (low on a positive clip), Q as an AND2 (high on a negative clip) and an OR2.
proc tap_sign {lane} {
    register_pin "u_gain.gain_${lane}\\\[11\\\]*" D
}
proc tap_select {lane master} {
    set sign [tap_sign $lane]
    set found {}
    foreach iterm [$sign getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] ne $master} continue
        lappend found [output_of [$iterm getInst]]
    }
    if {![llength $found]} { error "eco: no $master on the sign of gain_$lane" }
    return $found
}
set eco_taps {
    negative_i_low  {tap_select i sg13g2_nand2_1}
    positive_i_low  {tap_select i sg13g2_or2_1}
    negative_q_high {tap_select q sg13g2_and2_1}
    positive_q_low  {tap_select q sg13g2_or2_1}
    advance         {register_pin u_gain.advance* Q}
    valid           {register_pin u_gain.e_valid* Q}
    not_empty       {register_pin u_gain.e_empty* Q}
}

# e_empty resets to 1 and the kit's scan flip-flop resets to 0, so synthesis stores it inverted: the register
# named e_empty gives not-empty at Q, as its loads in the gain stage show (gain_transmit takes it through an AND2).

# Patch logic, in order, each gate on the nearest free spare of its kind to the cells that it connects to. A pin
# takes a tap, another gate's output, or the high or low tie of the spare's own cluster.
#   clip_i   = ~(negative_i_low & positive_i_low)
#   clip_q   = positive_q_low ? negative_q_high : 1
#   no_clip  = ~(clip_i | clip_q)
#   gate_n   = ~(advance & valid)
#   hold     = not_empty ? gate_n : 1, the inverse of gain_transmit's next state
#   event    = ~((hold & hold) | no_clip)
set eco_gates {
    clip_i   sg13g2_nand2_1 {A negative_i_low B positive_i_low}
    clip_q   sg13g2_mux2_1  {S positive_q_low A0 high A1 negative_q_high}
    no_clip  sg13g2_nor2_1  {A clip_i B clip_q}
    gate_n   sg13g2_nand2_1 {A advance B valid}
    hold     sg13g2_mux2_1  {S not_empty A0 high A1 gate_n}
    event    sg13g2_a21oi_1 {A1 hold A2 hold B1 no_clip}
}

# The event register, a spare scan flip-flop of the nearest cluster, with its output net named as the patched
# RTL's synthesis names the register's output, so that the equivalence check pairs the two. Its output, which
# already carries the spare's scan link, then takes the register file's event input from the sum's output-clip
# register.
set eco_register {saturated event u_gain.gain_saturated}
set eco_loads {
    {u_registers.event_bits\[8\]*} D saturated
}

# Other nets whose wiring the route holds, within this distance of the changed nets' cells
set metal_eco_hold_um 40.0

# Spares that the map passes over. The MUX2 of cluster 13 drives nothing in 2.2, and 2.2's wires run over its
# output pin, so with the neighbouring wiring held the router finds no access point to it (DRT-0073); left free,
# the router reached it only by moving a neighbouring net.
set metal_eco_skip {
    spare_13_mux2_1_0
}
