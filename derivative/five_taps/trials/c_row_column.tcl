# Floorplan trial C of release 4.0: both plan banks in the north row over one strip, the frame buffer standing in
# R90 along the west edge with its pins facing east

# Floorplan
# 4.0's outline at 54% and 1.3:1 from its first synthesis and nine macros, on whole sites and rows
set die_width_um 1723.68
set die_height_um 1334.34
set core_width_um 1703.52
set core_height_um 1311.66

# Macros
# Both banks in the north row, 40 um apart and 40 um back from the east edge, their pins facing south onto one
# 100 um strip that runs the width of the core
set plan_banks_in_row 1
set plan_row_gap_um 40.0
set plan_east_corridor_um 40.0
set plan_strip_um 100.0
set output_region_um 90.0
set stack_end_corridor_um 90.0
set stack_end_soft_blockage 1
# Frame buffer standing along the west edge, its top 30 um below the strip
set frame_buffer_site west_column
set frame_buffer_gap_um 30.0
set frame_buffer_west_um 0.0

# Three two-slice bands of equal height
set tap_band_shares {}

# Pins
# 3.0's signal pins on their edges in their order, each edge moved with the macros that it lines up with
set pins_from_def build/gannet_sfb_dwell32/final/gannet_sfb.def
set pins_from_def_sha256 28106d5f5d32542efc889e1f7ccd14bd00ca80d935f639bc680604269d4004cb
set pins_follow_macros 1

# Global placement
set pair_sums_in_bands 1
# Tile each read-data pin's captures at the pin even where the pin also drives gates. The first 3.0 RTL's bank
# multiplexer in front of the ring read register left 128 captures untiled without it.
set capture_beside_gates 1
# Each bit's bank select sits between its two captures, so one wire a bit runs along the strip instead of two.
# Left to the placer, the selects gathered at the strip's west end, and the 256 captured and held bits running
# along the strip to them overflowed its west part at global routing by 157 tracks.
set capture_select_at_pins 0

# Spare cells
set spare_output_keepout 1

# Clock tree
# 2.4's tree: band buffers at the mouth of every stack region, the strip between the plan banks included, and the
# leaf drivers sized down to a slew of 0.12 ns at the slow corner
set clock_wire_layers {Metal4 Metal5}
set clock_band_buffers 1
set clock_buffer_sizing 1
set clock_buffer_leaves_only 1
set clock_buffer_slew_ns 0.12

# Routing
# Eleven gcell edges are overfull by one track each after the repairs at global route, all in the column of gcells
# on the west halo edge of the plan banks, where the strip's nets and the output region's turn west. Detailed
# routing starts from those guides, and the stage stops on any marker that the router leaves.
set route_overflow_limit 12
