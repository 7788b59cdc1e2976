# Gannet-SFB scan shift mode

# Clocks from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Scan shift
# Shift mode holds the scan enable and the test mode high: every register takes its scan input, every clock gate
# is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] gannet_sfb_interface.sdc]

# Scan chains 0 to 7 on the sample clock
set_input_delay {*}$sample_side -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$sample_side -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$sample_side -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$sample_side -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Scan chain 8 on the ring clock
set_input_delay {*}$ring_side -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_side -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {scan_out[8]}]
