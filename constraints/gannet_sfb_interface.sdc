# Gannet-SFB ports, margins and crossings

# Margins on both clocks
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n ring_rst_n in_valid in_data[*] out_ready dwell_strobe ring_in[*] scan_en test_mode scan_in[*]}]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample_side [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# Switch stream, west edge
set_input_delay {*}$sample_side -max 3.3 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$sample_side -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$sample_side -max 3.3 [get_ports in_ready]
set_output_delay {*}$sample_side -min 0.0 [get_ports in_ready]

# DAC stream, east edge
set_input_delay {*}$sample_side -max 2.9 [get_ports out_ready]
set_input_delay {*}$sample_side -min 0.0 [get_ports out_ready]
set_output_delay {*}$sample_side -max 2.9 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$sample_side -min 0.0 [get_ports {out_valid out_data[*]}]

# Dwell strobe from the payload timing unit
set_input_delay {*}$sample_side -max 3.6 [get_ports dwell_strobe]
set_input_delay {*}$sample_side -min 0.0 [get_ports dwell_strobe]

# Control ring
set_input_delay {*}$ring_side -max 20.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_side -max 20.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {ring_out[*]}]

# Resets
# Both resets assert asynchronously and are released through a two-flop synchronizer in each domain that they
# reach. The bound keeps every reset pin within one sample clock of the port.
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Removal at the synchronizers is their own job, so the ports carry no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between the sample clock and the ring clock
# Ring requests cross to the sample clock as a held bundle qualified by a two-flop synchronized toggle. The bundle
# must settle within one sample clock of its toggle.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Responses cross back to the ring clock the same way, under the same bound.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks have no phase relation, so a hold check on a request means nothing; the bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Nor on a response.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
