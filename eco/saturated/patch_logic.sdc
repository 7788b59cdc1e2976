# SATURATED patch logic

# The patch's cells are spread by legalization over up to 200 um of a full area, and its counter had a ripple
# carry at the sample period. Its own logic is built for a third of the period, to leave the rest to wires.
create_clock -name clk -period 2.4242 [get_ports clk]
set_input_delay 0.5 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0.5 -clock clk [all_outputs]
