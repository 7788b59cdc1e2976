# Floorplan trial D of release 4.0: the chosen arrangement with a 30 um corridor west of the stack

# Floorplan
# 4.0's own outline at 54% starting utilization and 1.3:1, from 4.0's first synthesis and its nine macros, on
# whole sites and rows (doc/specification.rst, five-tap filter)
set die_width_um 1723.68
set die_height_um 1334.34
set core_width_um 1703.52
set core_height_um 1311.66

# Macros
# Both plan banks in the north row, 40 um apart and 40 um back from the east edge, their pins facing south onto
# one 100 um strip that runs the width of the core. The east column keeps only the six delay lines, so the three
# tap bands stay near 190 um (runs/043_five_taps_floorplan.rst).
set plan_banks_in_row 1
set plan_row_gap_um 40.0
set plan_east_corridor_um 40.0
set plan_strip_um 100.0
# The DAC stream's 35 pins span 73 um and must lie level with the output region above the stack. At 90 um the
# region left 56 um between the top line's halo and the strip, too little for them.
set output_region_um 120.0
# The stack stands 86.5 um from the east edge, which puts its west edge on a gcell line of the global router
# (842.40 um). At 90 um the edge fell inside a gcell, which kept half its vertical tracks, and the nets running
# past the west ends of lines 1 and 5 overflowed that column of gcells by one track each.
set stack_end_corridor_um 86.5
set stack_end_soft_blockage 1
# Frame buffer flat in the west region, its pin edge 180 um below the strip, so that the gain stage, the
# register file, the ring and the dwell sequencer sit between it and the strip and only narrow buses pass its ends.
# It stands 40 um in from the west edge, so that its level opens at both ends, and both openings are kept free of
# placed cells. Flush with the west edge, with cells in its one opening, global routing overflowed by 289 tracks
# along the 10 um die margin west of it and at the opening's north end (runs/044_five_taps_first_signoff.rst).
set frame_buffer_site west_flat
set frame_buffer_gap_um 180.0
set frame_buffer_west_um 40.0
set frame_buffer_openings_soft_blockage 1
set west_corridor_um 30.0

# Three two-slice bands of equal height
set tap_band_shares {}

# Pins
# 3.0's signal pins on their edges in their order: the switch stream just above the frame buffer's pin edge, the
# DAC stream in the middle of the output region
set pins_from_def build/gannet_sfb_dwell32/final/gannet_sfb.def
set pins_from_def_sha256 28106d5f5d32542efc889e1f7ccd14bd00ca80d935f639bc680604269d4004cb
set pins_follow_macros 1

# Global placement
set pair_sums_in_bands 1
set capture_beside_gates 1

# Spare cells
set spare_output_keepout 1

# Clock tree
# 3.0's tree: band buffers at the mouth of every stack region and the leaf drivers sized down to a slew of
# 0.12 ns at the slow corner
set clock_wire_layers {Metal4 Metal5}
set clock_band_buffers 1
set clock_buffer_sizing 1
set clock_buffer_leaves_only 1
set clock_buffer_slew_ns 0.12

# Routing
# Nine gcell edges are overfull by one track each after the repairs at global route: six in the column of gcells
# on the stack's west edge beside line 5's west end, where the nets out of the frame buffer's east opening turn
# north past the corridor, one at line 3's top west corner and two under bank 1's east end at the strip's top.
# Detailed routing starts from those guides, and the stage stops on any marker that the router leaves.
set route_overflow_limit 0
