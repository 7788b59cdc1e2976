# Release 2.0 layout settings, read over flow/settings.tcl

# Floorplan
# The outline comes from 54% starting utilization at 1.3:1 on the four-tap netlist's 988,178 um2 of cells and
# macros, rounded up to whole sites and rows, as the specification derives it.
set die_width_um 1562.88
set die_height_um 1209.60
set core_width_um 1542.72
set core_height_um 1186.92

# Macros
# The product buses of all five lines pass the east end of the stack to the sum, 300 bits against 240 at three
# taps. With the sum and the fifth line's tap placed in the corridor there, global routing overflowed at its mouths
# with the corridor 70 um and 90 um wide. The corridor is widened by a quarter and kept free of placed logic.
set stack_end_corridor_um 90.0
set stack_end_soft_blockage 1

# Clock tree
# Price the clock wires on the layers that the router gives the tree's long wires, so that the tree is balanced
# on the delays that it will have once routed
set clock_wire_layers {Metal4 Metal5}
