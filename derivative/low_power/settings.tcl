# Release 2.4 layout settings, read over flow/settings.tcl: the 156.25 MHz product laid out anew for power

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

# Spare cells
# The spares are placed before scan stitching and routed over with the rest, so Metal2 is kept clear over their
# outputs from global routing to the final stage. Without that, the router covered the only Metal2 track over about
# 60 spare outputs in a trial layout.
set spare_output_keepout 1

# Clock tree
set clock_wire_layers {Metal4 Metal5}
set clock_band_buffers 1
# The tree builder drives every leaf cluster of eight clock pins with a buf_16 or an inv_16, which cost 2.3 about
# 11 mW at full load. The leaf drivers are sized down to a slew of 0.12 ns at the slow corner, under sign-off's
# 150 ps at the typical one. Sizing the upper levels as well widened the skew to 0.97 ns, so they keep their cells.
set clock_buffer_sizing 1
set clock_buffer_leaves_only 1
set clock_buffer_slew_ns 0.12

# Routing
# A gcell edge or two at the west edge of the stack, where an SRAM leaves three vertical tracks, are overfull by a
# track after the repairs at global route, as in the baseline. Detailed routing starts from those guides, and the
# stage stops on any marker that the router leaves.
set route_overflow_limit 4
