# Gannet-SFB layout settings

# Design and kit
set design gannet_sfb
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set macro_lefs $::env(MACRO_LEFS)
set slow_lib $::env(SLOW_LIB)
set macro_slow_libs $::env(MACRO_SLOW_LIBS)
set func_sdc $::env(SDC_FUNC)
set threads $::env(THREADS)

# Cells that layout steps may not add
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dl?r* sg13g2_dlhq*
              sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Floorplan
set target_utilization 0.54
set aspect_ratio 1.3
set core_margin_x_um 10.08
set core_margin_y_um 11.34

# Macros
set halo_um 10.0
set pin_halo_um 3.78
set stack_end_corridor_um 40.0
set back_to_back_um 7.56
set output_region_um 110.0
set plan_row_min_core_um 1510.0
set plan_row_channel_um 20.0

# Pins
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set pin_corner_span_um 300.0
set pin_west_gap_um 8.0

# Power grid
set rail_width_um 0.44
set strap_layer TopMetal1
set strap_width_um 5.0
set strap_pitch_um 75.6
set strap_offset_um 20.0
set macro_strap_width_um 3.0
set macro_strap_pitch_um 18.0

# Scan
set sample_chains 8
set scan_flop_map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# Placement
set place_density 0.62
set capture_rows 5
set routing_layers Metal2-Metal5
