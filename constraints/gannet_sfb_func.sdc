# Gannet-SFB functional mode

# Clocks
create_clock -name clk -period 7.2727 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Scan held off
# Functional mode runs with the scan enable and the test mode low, so the scan muxes, the clock-gate test enables
# and the reset bypass stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] gannet_sfb_interface.sdc]

# Scan ports
# The scan ports carry no data in this mode, but the scan inputs still reach timed pins of the scan flops and the
# chain ends still drive the scan outputs. They keep the shift mode's budget of a quarter of each clock's period.
set_input_delay {*}$sample_side -max 1.818 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$sample_side -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$sample_side -max 1.818 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$sample_side -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_side -max 12.5 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_side -max 12.5 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {scan_out[8]}]
