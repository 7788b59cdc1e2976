# Floorplan trial A of release 4.0: 3.0's arrangement, bank 1 mirrored under bank 0 in the east column

# Floorplan
# 4.0's outline at 54% and 1.3:1 from its first synthesis and nine macros, on whole sites and rows
set die_width_um 1723.68
set die_height_um 1334.34
set core_width_um 1703.52
set core_height_um 1311.66

# Macros
# Bank 1 mirrored under bank 0 in the east column, both banks' pins facing one strip for their captures, the bank
# selects and the decoder. About 300 nets leave the strip, on Metal3 and Metal5 alone. The banks stand back from
# the east edge so that the strip opens west and east, and they are 100 um apart, which gives each mouth about 320
# usable tracks. With one mouth, or 62 um and 85 um between the banks, global routing overflowed the strip by 28
# to 260 tracks (runs/039_dwell32_floorplan.rst).
set plan_bank_gap_um 100.0
set plan_east_corridor_um 40.0
# The captures and the decoder left the output region for the strip
set output_region_um 90.0
# Keep cells out of the apron in front of the strip's west mouth, where its nets turn
set plan_strip_apron_um 30.0
# 2.0's east corridor, kept free of placed logic, and the west corridor's 20 um as in 2.4
set stack_end_corridor_um 90.0
set stack_end_soft_blockage 1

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
set capture_select_at_pins 1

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
