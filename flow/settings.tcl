# Gannet-SFB layout settings shared by the stages and the checks

# Design and kit
set design gannet_sfb
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set macro_lefs $::env(MACRO_LEFS)
set slow_lib $::env(SLOW_LIB)
set macro_slow_libs $::env(MACRO_SLOW_LIBS)
set fast_lib $::env(FAST_LIB)
set macro_fast_libs $::env(MACRO_FAST_LIBS)
set func_sdc $::env(SDC_FUNC)
set shift_sdc $::env(SDC_SHIFT)
set threads $::env(THREADS)

# Cells that layout steps may not add
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dl?r* sg13g2_dlhq*
              sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Floorplan
# The outline is frozen. The figures come from 54% starting utilization at 1.3:1, as the specification derives
# them, and stay fixed however the netlist moves.
set target_utilization 0.54
set aspect_ratio 1.3
set die_width_um 1491.36
set die_height_um 1156.68
set core_margin_x_um 10.08
set core_margin_y_um 11.34
set core_width_um 1471.20
set core_height_um 1134.00
set track_pitch_x_um 0.48
set track_pitch_y_um 0.42

# Macros
set halo_um 10.0
set pin_halo_um 7.56
set stack_end_corridor_um 70.0
set west_corridor_um 20.0
set back_to_back_um 7.56
set output_region_um 110.0
set plan_row_min_core_um 1510.0
set plan_row_channel_um 40.0
# Space between two plan-table banks, mirrored one under the other in the north row, for their captures
set plan_bank_gap_um 45.0
# Space between the plan table and the east edge of the core, in the north row
set plan_east_corridor_um 0.0
# Width of the soft blockage in front of the west mouth of the strip between two plan banks
set plan_strip_apron_um 0.0
# Both plan banks side by side in the north row, pins facing south onto one strip of this height (1), or bank 1
# mirrored under bank 0 (0)
set plan_banks_in_row 0
set plan_row_gap_um 40.0
set plan_strip_um 100.0
# Frame buffer site: north_west (pins south), or with the banks in the row west_flat (pins north) or west_column
# (standing along the west edge, pins east), its pin edge this far below the strip and its west end this far
# from the core edge
set frame_buffer_site north_west
set frame_buffer_gap_um 200.0
set frame_buffer_west_um 0.0
# Keep placed cells out of the openings at the ends of a flat frame buffer in the west region (1)
set frame_buffer_openings_soft_blockage 0
set gcell_um 7.2

# Keep the placer out of the corridor at the east end of the stack (1 for a soft blockage there)
set stack_end_soft_blockage 0
# Heights of the tap bands from the bottom as shares of their sum, the last band being the one under the output
# region. Empty gives every band the same height.
set tap_band_shares {}

# Global placement
# Tile a read-data pin's capture flops at the pin even when the pin also drives gates (1)
set capture_beside_gates 0
# Tile each gate fed by two banks' captures of one bit between them (1)
set capture_select_at_pins 0
# Tile the registers of each line pair's sum at the east end of its own band, across this span, before placement
set pair_sums_in_bands 0
set pair_sum_span_um 240.0

# Pins
# A released DEF whose signal pins the layout takes as they are, and its sha256; empty places the pins afresh
set pins_from_def ""
set pins_from_def_sha256 ""
set pin_corner_span_um 300.0
# Move the released pins of each edge with the macros that they line up with, for an outline other than the
# released one (1), or keep them where they are (0)
set pins_follow_macros 0

# Power grid
set strap_layer TopMetal1

# Scan
set sample_chains 8

# Clock tree
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_step_um 240.0
set clock_cluster_size 8
set clock_max_skew_ns 0.25
# Layers whose resistance and capacitance price the clock wires in the clock stage, where the tree is built,
# balanced and timed. Empty keeps the platform's set_wire_rc -clock (2.49 ohm and 0.145 fF per um, near Metal2),
# on which release 1.0 built its tree. The router puts the trunk and the tree's long wires on Metal4 and Metal5
# (0.63 and 0.68 ohm per um), so that estimate made the long branches, such as the frame buffer's, about 0.2 ns
# too slow against the routed wires, and the tree builder balanced them against the short ones with that error.
# {Metal4 Metal5} prices them as routed. Wires that the router takes round an SRAM stack are still estimated straight.
set clock_wire_layers {}
# Give the loads of each clock net that lie in a tap band, or above the stack, a buffer of their own at the
# region's west mouth, and build each region's tree on its own. The SRAMs block Metal1 to Metal4 north and south,
# so a tree wire that the builder draws across a delay line is routed round the end of the stack, which made the
# first band's sinks of release 2.0 about 0.16 ns later than estimated. Off for releases 1.x and 2.0.
set clock_band_buffers 0
set clock_band_buffer sg13g2_buf_8
# Count each delay line's clock pin in the band that its pins face, with its captures (1), or leave it on the
# trunk's tree outside the stack's regions (0)
set clock_band_macro_pins 0
# Most loads of one clock net that one mouth buffer takes in a region; 0 for no bound
set clock_band_max_loads 0
# Further options of the tree builder, such as the cells it may use; empty for releases 1.0 to 2.3
set clock_tree_options {}
# Size the tree's buffers down to what they drive, once every tree is built, within this slew at their loads
set clock_buffer_sizing 0
set clock_buffer_slew_ns 0.16
# Size only the buffers that drive register and SRAM clock pins
set clock_buffer_leaves_only 0

# Timing repair
set hold_margin_ns 0.1

# Extraction
# Sign-off extracts with the platform's rules and the technology LEF's cut resistances, then times the slow
# corner with 12% more capacitance than nominal and the fast corner with 12% less. The flow does the same, so
# that its routed slack predicts sign-off's.
set extraction_rules $platform/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}

# ECO
# The clock tree is balanced on placement estimates. The routed tree is evened out, aiming at 0.45 ns, when its skew
# at the slow corner exceeds the specification's 0.6 ns less a margin of 50 ps.
set eco_rounds 3
set eco_clock_skew_ns 0.55
set eco_clock_skew_aim_ns 0.45
set eco_setup_margin_ns 0.02
set eco_hold_margin_ns 0.03

# Hold under 20 ps counts as a miss, so that the routed block keeps some margin for what sign-off does not model
set eco_hold_floor_ns 0.02

# Sizing for power after the timing ECO, for a release with that stage: the share of paths with slack that may
# give it up, the slack that sizing aims to leave, and the setup floor that the sized layout must keep
set size_recover_power_pct 100
set size_setup_margin_ns 0.10
set size_setup_floor_ns 0.038

# Routing
set routing_layers Metal2-Metal5
# Overflow of the guides that detailed routing may start from, in tracks
set route_overflow_limit 0
# Metal2 kept clear over spare outputs from global routing to the final stage (1 for a release whose spares are
# placed before routing)
set spare_output_keepout 0
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A derivative's own settings, read over these (its make include names the file)
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
