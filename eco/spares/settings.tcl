# Release 2.2 spare-cell plan, read by the spare stage over the 2.1 settings

# Clusters
# One cluster for each square of this pitch, from the core's corner, that holds at least the given number of
# registers. At 140 um a register is at most about 100 um from the nearest cluster.
set spare_pitch_um 140.0
set spare_min_registers 8

# Cells of one cluster, kind and count. Fifteen cells in the proportions of 2.1's synthesized logic
# (scripts/spare_mix.py) would take 79 clusters to 55.41% starting utilization, over the floorplan check's bound
# of 55%, so each cluster holds one of each kind.
set spare_mix {
    sg13g2_nand2_1 1
    sg13g2_nor2_1 1
    sg13g2_inv_1 1
    sg13g2_xor2_1 1
    sg13g2_xnor2_1 1
    sg13g2_a21oi_1 1
    sg13g2_mux2_1 1
    sg13g2_buf_2 1
    sg13g2_buf_8 1
    sg13g2_sdfrbpq_1 1
}

# Tie cells: the kit's fan-out limit, and the inputs that go high (the rest go low)
set spare_tie_fanout 8
set spare_tied_high {sg13g2_nand2_1 sg13g2_xnor2_1 sg13g2_buf_8}

# Keep-out from paths with under this slack in 2.1, at every mode and corner, for cells and for the nets that the
# stage rewires
set spare_slack_floor_ns 0.1
set spare_keepout_um 10.0

# Free sites that a cluster's aim needs within a window of this size, as a multiple of the cluster's area
set spare_window_um 30.0
set spare_free_factor 3.0

# Clock of the spare flip-flops: the buffer hung on each region's mouth or on the trunk, and the leaves below it
set spare_clock_buffer sg13g2_buf_8
set spare_clock_leaf_size 8

# Trees of the sample domain's registers: a flip-flop whose scan enable and reset the spares share, and the trunk
# net that the regions outside the stack hang their spare clock on
set spare_tree_reference {u_gain.gain_transmit*}
set spare_trunk_net clock_trunk_6
set spare_reset_buffer sg13g2_buf_2

# Scan: the most flops by which one sample chain may outgrow another. The floorplan check holds the chains within
# 1% of the longest, six flops at these lengths.
set spare_chain_spread 6
# Links: the farthest chain flop that a spare may join, and the setup slack that a register's output must have in
# 2.1 to take the spare's wire, a floor plus an allowance for each mm of it
set spare_link_reach_um 300.0
set spare_link_slack_ns 0.3
set spare_link_ns_per_mm 2.0
# Delay buffers in series that bring a region's spare clock to its registers' median arrival, within the tolerance
set spare_clock_delay_buffer sg13g2_buf_4
set spare_clock_max_delays 16
set spare_clock_tolerance_ns 0.05
