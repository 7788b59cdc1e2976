# Gannet-SFB functional mode, 156.25 MHz grade

# Clocks
create_clock -name clk -period 6.4 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] gannet_sfb_interface.sdc]

# Bounds of one sample clock at this grade's period
# The interface sets the reset and crossing bounds at the 137.5 MHz period. Each is set again here, with the same
# end points, so that it replaces the one before: every reset pin within one sample clock of its port, and each
# crossing bundle settled within one sample clock of its toggle.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan ports, a quarter of each clock's period
set_input_delay {*}$sample_side -max 1.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$sample_side -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$sample_side -max 1.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$sample_side -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_side -max 12.5 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_side -max 12.5 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {scan_out[8]}]
