name,figure,value
gannet_sfb,bench_cycles,11972
gannet_sfb,bench_first_delivery_ns,67360.5
gannet_sfb,bench_last_delivery_ns,84878.8
gannet_sfb,bench_latency_cycles,216
gannet_sfb,bench_output_samples_per_cycle,1
gannet_sfb,bench_switch_sample_index,640
gannet_sfb,cell_area_um2,643247
gannet_sfb,core_area_um2,1.66834e+06
gannet_sfb,die_area_um2,1.72503e+06
gannet_sfb,excepted_endpoints,2418
gannet_sfb,exceptions,10
gannet_sfb,hold_slack_ns,0.082984
gannet_sfb,max_delays_ns,7.2727
gannet_sfb,period_ns,7.2727
gannet_sfb,power_mw,24.621
gannet_sfb,setup_slack_ns,0.511957
gannet_sfb,synth_cells,31832
gannet_sfb,timed_endpoints,22996
gannet_sfb,wire_length_um,1.69056e+06
gannet_sfb_dwell32,bench_cycles,66979
gannet_sfb_dwell32,bench_first_delivery_ns,388390
gannet_sfb_dwell32,bench_last_delivery_ns,426746
gannet_sfb_dwell32,bench_latency_cycles,216
gannet_sfb_dwell32,bench_output_samples_per_cycle,1
gannet_sfb_dwell32,bench_switch_sample_index,256
gannet_sfb_dwell32,cell_area_um2,764245
gannet_sfb_dwell32,core_area_um2,2.07937e+06
gannet_sfb_dwell32,die_area_um2,2.14259e+06
gannet_sfb_dwell32,excepted_endpoints,3391
gannet_sfb_dwell32,exceptions,13
gannet_sfb_dwell32,hold_slack_ns,0.072332
gannet_sfb_dwell32,max_delays_ns,13.6727
gannet_sfb_dwell32,period_ns,6.4
gannet_sfb_dwell32,power_mw,120.674
gannet_sfb_dwell32,setup_slack_ns,0.077334
gannet_sfb_dwell32,synth_cells,37045
gannet_sfb_dwell32,timed_endpoints,27086
gannet_sfb_dwell32,wire_length_um,2.17966e+06
gannet_sfb_five_taps,bench_cycles,66979
gannet_sfb_five_taps,bench_first_delivery_ns,388390
gannet_sfb_five_taps,bench_last_delivery_ns,426746
gannet_sfb_five_taps,bench_latency_cycles,216
gannet_sfb_five_taps,bench_output_samples_per_cycle,1
gannet_sfb_five_taps,bench_switch_sample_index,256
gannet_sfb_five_taps,cell_area_um2,806094
gannet_sfb_five_taps,core_area_um2,2.23444e+06
gannet_sfb_five_taps,die_area_um2,2.29998e+06
gannet_sfb_five_taps,excepted_endpoints,3423
gannet_sfb_five_taps,exceptions,13
gannet_sfb_five_taps,hold_slack_ns,0.061456
gannet_sfb_five_taps,max_delays_ns,13.6727
gannet_sfb_five_taps,period_ns,6.4
gannet_sfb_five_taps,power_mw,131.25
gannet_sfb_five_taps,setup_slack_ns,0.057319
gannet_sfb_five_taps,synth_cells,40161
gannet_sfb_five_taps,timed_endpoints,28081
gannet_sfb_five_taps,wire_length_um,2.48119e+06
gannet_sfb_four_taps,bench_cycles,11972
gannet_sfb_four_taps,bench_first_delivery_ns,67360.5
gannet_sfb_four_taps,bench_last_delivery_ns,84878.8
gannet_sfb_four_taps,bench_latency_cycles,216
gannet_sfb_four_taps,bench_output_samples_per_cycle,1
gannet_sfb_four_taps,bench_switch_sample_index,640
gannet_sfb_four_taps,cell_area_um2,708256
gannet_sfb_four_taps,core_area_um2,1.83109e+06
gannet_sfb_four_taps,die_area_um2,1.89046e+06
gannet_sfb_four_taps,excepted_endpoints,2482
gannet_sfb_four_taps,exceptions,10
gannet_sfb_four_taps,hold_slack_ns,0.076306
gannet_sfb_four_taps,max_delays_ns,7.2727
gannet_sfb_four_taps,period_ns,7.2727
gannet_sfb_four_taps,power_mw,28.2557
gannet_sfb_four_taps,setup_slack_ns,0.520748
gannet_sfb_four_taps,synth_cells,34655
gannet_sfb_four_taps,timed_endpoints,24336
gannet_sfb_four_taps,wire_length_um,1.90443e+06
gannet_sfb_four_taps_156,bench_cycles,13200
gannet_sfb_four_taps_156,bench_first_delivery_ns,67142.4
gannet_sfb_four_taps_156,bench_last_delivery_ns,82560
gannet_sfb_four_taps_156,bench_latency_cycles,216
gannet_sfb_four_taps_156,bench_output_samples_per_cycle,1
gannet_sfb_four_taps_156,bench_switch_sample_index,640
gannet_sfb_four_taps_156,cell_area_um2,718194
gannet_sfb_four_taps_156,core_area_um2,1.83109e+06
gannet_sfb_four_taps_156,die_area_um2,1.89046e+06
gannet_sfb_four_taps_156,excepted_endpoints,2645
gannet_sfb_four_taps_156,exceptions,13
gannet_sfb_four_taps_156,hold_slack_ns,0.09603
gannet_sfb_four_taps_156,max_delays_ns,13.6727
gannet_sfb_four_taps_156,period_ns,6.4
gannet_sfb_four_taps_156,power_mw,31.9342
gannet_sfb_four_taps_156,setup_slack_ns,0.037792
gannet_sfb_four_taps_156,synth_cells,34975
gannet_sfb_four_taps_156,timed_endpoints,24336
gannet_sfb_four_taps_156,wire_length_um,1.8751e+06
gannet_sfb_gain_clip,bench_cycles,13200
gannet_sfb_gain_clip,bench_first_delivery_ns,67142.4
gannet_sfb_gain_clip,bench_last_delivery_ns,82560
gannet_sfb_gain_clip,bench_latency_cycles,216
gannet_sfb_gain_clip,bench_output_samples_per_cycle,1
gannet_sfb_gain_clip,bench_switch_sample_index,640
gannet_sfb_gain_clip,cell_area_um2,735217
gannet_sfb_gain_clip,core_area_um2,1.83109e+06
gannet_sfb_gain_clip,die_area_um2,1.89046e+06
gannet_sfb_gain_clip,excepted_endpoints,2803
gannet_sfb_gain_clip,exceptions,13
gannet_sfb_gain_clip,hold_slack_ns,0.08605
gannet_sfb_gain_clip,max_delays_ns,13.6727
gannet_sfb_gain_clip,period_ns,6.4
gannet_sfb_gain_clip,power_mw,33.3595
gannet_sfb_gain_clip,setup_slack_ns,0.041215
gannet_sfb_gain_clip,synth_cells,34990
gannet_sfb_gain_clip,timed_endpoints,24654
gannet_sfb_gain_clip,wire_length_um,1.91761e+06
gannet_sfb_low_power,bench_cycles,13200
gannet_sfb_low_power,bench_first_delivery_ns,67142.4
gannet_sfb_low_power,bench_last_delivery_ns,82560
gannet_sfb_low_power,bench_latency_cycles,216
gannet_sfb_low_power,bench_output_samples_per_cycle,1
gannet_sfb_low_power,bench_switch_sample_index,640
gannet_sfb_low_power,cell_area_um2,708875
gannet_sfb_low_power,core_area_um2,1.83109e+06
gannet_sfb_low_power,die_area_um2,1.89046e+06
gannet_sfb_low_power,excepted_endpoints,2801
gannet_sfb_low_power,exceptions,13
gannet_sfb_low_power,hold_slack_ns,0.096936
gannet_sfb_low_power,max_delays_ns,13.6727
gannet_sfb_low_power,period_ns,6.4
gannet_sfb_low_power,power_mw,117.137
gannet_sfb_low_power,setup_slack_ns,0.117902
gannet_sfb_low_power,synth_cells,34678
gannet_sfb_low_power,timed_endpoints,24682
gannet_sfb_low_power,wire_length_um,1.92508e+06
gannet_sfb_saturated,bench_cycles,11972
gannet_sfb_saturated,bench_first_delivery_ns,67360.5
gannet_sfb_saturated,bench_last_delivery_ns,84878.8
gannet_sfb_saturated,bench_latency_cycles,216
gannet_sfb_saturated,bench_output_samples_per_cycle,1
gannet_sfb_saturated,bench_switch_sample_index,640
gannet_sfb_saturated,cell_area_um2,645741
gannet_sfb_saturated,core_area_um2,1.66834e+06
gannet_sfb_saturated,die_area_um2,1.72503e+06
gannet_sfb_saturated,excepted_endpoints,2460
gannet_sfb_saturated,exceptions,10
gannet_sfb_saturated,hold_slack_ns,0.08294
gannet_sfb_saturated,max_delays_ns,7.2727
gannet_sfb_saturated,period_ns,7.2727
gannet_sfb_saturated,power_mw,24.7801
gannet_sfb_saturated,setup_slack_ns,0.503647
gannet_sfb_saturated,synth_cells,31906
gannet_sfb_saturated,timed_endpoints,23110
gannet_sfb_saturated,wire_length_um,1.71687e+06
gannet_sfb_spares,bench_cycles,13200
gannet_sfb_spares,bench_first_delivery_ns,67142.4
gannet_sfb_spares,bench_last_delivery_ns,82560
gannet_sfb_spares,bench_latency_cycles,216
gannet_sfb_spares,bench_output_samples_per_cycle,1
gannet_sfb_spares,bench_switch_sample_index,640
gannet_sfb_spares,cell_area_um2,735217
gannet_sfb_spares,core_area_um2,1.83109e+06
gannet_sfb_spares,die_area_um2,1.89046e+06
gannet_sfb_spares,excepted_endpoints,2803
gannet_sfb_spares,exceptions,13
gannet_sfb_spares,hold_slack_ns,0.086049
gannet_sfb_spares,max_delays_ns,13.6727
gannet_sfb_spares,period_ns,6.4
gannet_sfb_spares,power_mw,33.3586
gannet_sfb_spares,setup_slack_ns,0.046356
gannet_sfb_spares,synth_cells,34975
gannet_sfb_spares,timed_endpoints,24652
gannet_sfb_spares,wire_length_um,1.91617e+06
