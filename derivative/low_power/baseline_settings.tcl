# Baseline layout settings of release 2.4: 2.1's, read over flow/settings.tcl, with one routing change

# Floorplan
# 2.0's die and core, frozen: the grade drops into a 2.0 slot
set die_width_um 1562.88
set die_height_um 1209.60
set core_width_um 1542.72
set core_height_um 1186.92

# Macros
# 2.0's east corridor, kept free of placed logic. The west corridor keeps its 20 um: the most nets that run
# through any 50 um of it in the routed 2.1 layout are 72, against 75 usable vertical tracks (run 030).
set stack_end_corridor_um 90.0
set stack_end_soft_blockage 1

# Tap bands by the tap slices that each holds: two, two and one under the output region
set tap_band_shares {2 2 1}

# Pins
# 2.0's signal pins, each on its layer, place and shape, so that the grade drops into a 2.0 slot
set pins_from_def build/gannet_sfb_four_taps/final/gannet_sfb.def
set pins_from_def_sha256 83df1018aae9f9f058df3dad5f7a6d8ff21439721f9a42cfbc6a3e2a5d03aafd

# Global placement
# Tile each pair sum in its own band. Left to the placer, the sums, the last line's tap slice and the filter
# control filled the second band, and the slices of lines 2 and 3 were placed west of the stack, so that their
# read data crossed the west corridor at the band's corner and global routing overflowed there.
set pair_sums_in_bands 1

# Clock tree
set clock_wire_layers {Metal4 Metal5}
set clock_band_buffers 1

# Routing
# With 2.1's settings the baseline netlist's guides overflow one Metal3 gcell edge by one track, at the north edge
# of the third delay line, after the repairs at global route. The baseline is kept for its timing, area and power
# figures, so detailed routing starts from those guides, and the stage stops on any marker that the router leaves.
set route_overflow_limit 1
