name,figure,value
dsk_slice,bench_drops,0
dsk_slice,bench_egress_extra_cycles,5
dsk_slice,bench_egress_gbps,1700.3
dsk_slice,bench_late,0
dsk_slice,bench_lookup_cycles,3
dsk_slice,bench_window_end_ns,5897.7
dsk_slice,bench_window_start_ns,4013.7
dsk_slice,cell_area_um2,2252.13
dsk_slice,core_area_um2,10783.7
dsk_slice,die_area_um2,11238.7
dsk_slice,excepted_endpoints,6
dsk_slice,exceptions,6
dsk_slice,hold_slack_ns,0.002349
dsk_slice,max_delays_ns,0.2
dsk_slice,period_ns,0.941
dsk_slice,power_mw,116.65
dsk_slice,setup_slack_ns,0.104618
dsk_slice,synth_cells,10786
dsk_slice,timed_endpoints,17781
dsk_slice,wire_length_um,118067
dsk_slice_1125,bench_drops,0
dsk_slice_1125,bench_egress_extra_cycles,5
dsk_slice_1125,bench_egress_gbps,1801.8
dsk_slice_1125,bench_late,0
dsk_slice_1125,bench_lookup_cycles,3
dsk_slice_1125,bench_window_end_ns,5560.5
dsk_slice_1125,bench_window_start_ns,3784.5
dsk_slice_1125,cell_area_um2,2252.13
dsk_slice_1125,core_area_um2,10783.7
dsk_slice_1125,die_area_um2,11238.7
dsk_slice_1125,excepted_endpoints,6
dsk_slice_1125,exceptions,6
dsk_slice_1125,hold_slack_ns,0.002349
dsk_slice_1125,max_delays_ns,0.2
dsk_slice_1125,period_ns,0.888
dsk_slice_1125,power_mw,123.603
dsk_slice_1125,setup_slack_ns,0.051618
dsk_slice_1125,synth_cells,10786
dsk_slice_1125,timed_endpoints,17781
dsk_slice_1125,wire_length_um,118067
dsk_slice_1125_spares,bench_drops,0
dsk_slice_1125_spares,bench_egress_extra_cycles,5
dsk_slice_1125_spares,bench_egress_gbps,1801.8
dsk_slice_1125_spares,bench_late,0
dsk_slice_1125_spares,bench_lookup_cycles,3
dsk_slice_1125_spares,bench_window_end_ns,5560.5
dsk_slice_1125_spares,bench_window_start_ns,3784.5
dsk_slice_1125_spares,cell_area_um2,2280.79
dsk_slice_1125_spares,core_area_um2,10783.7
dsk_slice_1125_spares,die_area_um2,11238.7
dsk_slice_1125_spares,excepted_endpoints,6
dsk_slice_1125_spares,exceptions,6
dsk_slice_1125_spares,hold_slack_ns,0.002351
dsk_slice_1125_spares,max_delays_ns,0.2
dsk_slice_1125_spares,period_ns,0.888
dsk_slice_1125_spares,power_mw,123.603
dsk_slice_1125_spares,setup_slack_ns,0.051622
dsk_slice_1125_spares,synth_cells,10786
dsk_slice_1125_spares,timed_endpoints,17781
dsk_slice_1125_spares,wire_length_um,118320
dsk_slice_spares,bench_drops,0
dsk_slice_spares,bench_egress_extra_cycles,5
dsk_slice_spares,bench_egress_gbps,1700.3
dsk_slice_spares,bench_late,0
dsk_slice_spares,bench_lookup_cycles,3
dsk_slice_spares,bench_window_end_ns,5897.7
dsk_slice_spares,bench_window_start_ns,4013.7
dsk_slice_spares,cell_area_um2,2280.79
dsk_slice_spares,core_area_um2,10783.7
dsk_slice_spares,die_area_um2,11238.7
dsk_slice_spares,excepted_endpoints,6
dsk_slice_spares,exceptions,6
dsk_slice_spares,hold_slack_ns,0.002351
dsk_slice_spares,max_delays_ns,0.2
dsk_slice_spares,period_ns,0.941
dsk_slice_spares,power_mw,116.651
dsk_slice_spares,setup_slack_ns,0.104622
dsk_slice_spares,synth_cells,10786
dsk_slice_spares,timed_endpoints,17781
dsk_slice_spares,wire_length_um,118320
dsk_top,bench_drops,0
dsk_top,bench_egress_extra_cycles,5
dsk_top,bench_egress_gbps,1700.3
dsk_top,bench_late,0
dsk_top,bench_lookup_cycles,3
dsk_top,bench_window_end_ns,5897.7
dsk_top,bench_window_start_ns,4013.7
dsk_top,cell_area_um2,2238.7
dsk_top,core_area_um2,75146.2
dsk_top,die_area_um2,76453.1
dsk_top,excepted_endpoints,406
dsk_top,exceptions,20
dsk_top,hold_slack_ns,0.007881
dsk_top,max_delays_ns,15.941
dsk_top,period_ns,0.941
dsk_top,power_mw,500.245
dsk_top,setup_slack_ns,0.108156
dsk_top,synth_cells,8943
dsk_top,timed_endpoints,19286
dsk_top,wire_length_um,387893
dsk_top_1125,bench_drops,0
dsk_top_1125,bench_egress_extra_cycles,5
dsk_top_1125,bench_egress_gbps,1801.8
dsk_top_1125,bench_late,0
dsk_top_1125,bench_lookup_cycles,3
dsk_top_1125,bench_window_end_ns,5560.5
dsk_top_1125,bench_window_start_ns,3784.5
dsk_top_1125,cell_area_um2,2238.7
dsk_top_1125,core_area_um2,75146.2
dsk_top_1125,die_area_um2,76453.1
dsk_top_1125,excepted_endpoints,406
dsk_top_1125,exceptions,20
dsk_top_1125,hold_slack_ns,0.007881
dsk_top_1125,max_delays_ns,15.888
dsk_top_1125,period_ns,0.888
dsk_top_1125,power_mw,530.06
dsk_top_1125,setup_slack_ns,0.055156
dsk_top_1125,synth_cells,8943
dsk_top_1125,timed_endpoints,19286
dsk_top_1125,wire_length_um,387893
dsk_top_1125_eco1,bench_drops,0
dsk_top_1125_eco1,bench_egress_extra_cycles,5
dsk_top_1125_eco1,bench_egress_gbps,1801.8
dsk_top_1125_eco1,bench_late,0
dsk_top_1125_eco1,bench_lookup_cycles,3
dsk_top_1125_eco1,bench_window_end_ns,5560.5
dsk_top_1125_eco1,bench_window_start_ns,3784.5
dsk_top_1125_eco1,cell_area_um2,2276.1
dsk_top_1125_eco1,core_area_um2,75146.2
dsk_top_1125_eco1,die_area_um2,76453.1
dsk_top_1125_eco1,excepted_endpoints,406
dsk_top_1125_eco1,exceptions,20
dsk_top_1125_eco1,hold_slack_ns,0.009953
dsk_top_1125_eco1,max_delays_ns,15.888
dsk_top_1125_eco1,period_ns,0.888
dsk_top_1125_eco1,power_mw,530.12
dsk_top_1125_eco1,setup_slack_ns,0.055175
dsk_top_1125_eco1,synth_cells,8973
dsk_top_1125_eco1,timed_endpoints,19446
dsk_top_1125_eco1,wire_length_um,397501
dsk_top_1125_eco2,bench_drops,0
dsk_top_1125_eco2,bench_egress_extra_cycles,5
dsk_top_1125_eco2,bench_egress_gbps,1801.8
dsk_top_1125_eco2,bench_late,0
dsk_top_1125_eco2,bench_lookup_cycles,3
dsk_top_1125_eco2,bench_window_end_ns,5560.5
dsk_top_1125_eco2,bench_window_start_ns,3784.5
dsk_top_1125_eco2,cell_area_um2,2345.15
dsk_top_1125_eco2,core_area_um2,75146.2
dsk_top_1125_eco2,die_area_um2,76453.1
dsk_top_1125_eco2,excepted_endpoints,406
dsk_top_1125_eco2,exceptions,20
dsk_top_1125_eco2,hold_slack_ns,0.009946
dsk_top_1125_eco2,max_delays_ns,15.888
dsk_top_1125_eco2,period_ns,0.888
dsk_top_1125_eco2,power_mw,530.128
dsk_top_1125_eco2,setup_slack_ns,0.054748
dsk_top_1125_eco2,synth_cells,9234
dsk_top_1125_eco2,timed_endpoints,19454
dsk_top_1125_eco2,wire_length_um,398704
dsk_top_1125_spares,bench_drops,0
dsk_top_1125_spares,bench_egress_extra_cycles,5
dsk_top_1125_spares,bench_egress_gbps,1801.8
dsk_top_1125_spares,bench_late,0
dsk_top_1125_spares,bench_lookup_cycles,3
dsk_top_1125_spares,bench_window_end_ns,5560.5
dsk_top_1125_spares,bench_window_start_ns,3784.5
dsk_top_1125_spares,cell_area_um2,2345.15
dsk_top_1125_spares,core_area_um2,75146.2
dsk_top_1125_spares,die_area_um2,76453.1
dsk_top_1125_spares,excepted_endpoints,406
dsk_top_1125_spares,exceptions,20
dsk_top_1125_spares,hold_slack_ns,0.009946
dsk_top_1125_spares,max_delays_ns,15.888
dsk_top_1125_spares,period_ns,0.888
dsk_top_1125_spares,power_mw,530.123
dsk_top_1125_spares,setup_slack_ns,0.055178
dsk_top_1125_spares,synth_cells,8973
dsk_top_1125_spares,timed_endpoints,19446
dsk_top_1125_spares,wire_length_um,398005
dsk_top_eco1,bench_drops,0
dsk_top_eco1,bench_egress_extra_cycles,5
dsk_top_eco1,bench_egress_gbps,1700.3
dsk_top_eco1,bench_late,0
dsk_top_eco1,bench_lookup_cycles,3
dsk_top_eco1,bench_window_end_ns,5897.7
dsk_top_eco1,bench_window_start_ns,4013.7
dsk_top_eco1,cell_area_um2,2276.1
dsk_top_eco1,core_area_um2,75146.2
dsk_top_eco1,die_area_um2,76453.1
dsk_top_eco1,excepted_endpoints,406
dsk_top_eco1,exceptions,20
dsk_top_eco1,hold_slack_ns,0.009953
dsk_top_eco1,max_delays_ns,15.941
dsk_top_eco1,period_ns,0.941
dsk_top_eco1,power_mw,500.302
dsk_top_eco1,setup_slack_ns,0.108175
dsk_top_eco1,synth_cells,8973
dsk_top_eco1,timed_endpoints,19446
dsk_top_eco1,wire_length_um,397501
dsk_top_eco2,bench_drops,0
dsk_top_eco2,bench_egress_extra_cycles,5
dsk_top_eco2,bench_egress_gbps,1700.3
dsk_top_eco2,bench_late,0
dsk_top_eco2,bench_lookup_cycles,3
dsk_top_eco2,bench_window_end_ns,5897.7
dsk_top_eco2,bench_window_start_ns,4013.7
dsk_top_eco2,cell_area_um2,2345.15
dsk_top_eco2,core_area_um2,75146.2
dsk_top_eco2,die_area_um2,76453.1
dsk_top_eco2,excepted_endpoints,406
dsk_top_eco2,exceptions,20
dsk_top_eco2,hold_slack_ns,0.009946
dsk_top_eco2,max_delays_ns,15.941
dsk_top_eco2,period_ns,0.941
dsk_top_eco2,power_mw,500.31
dsk_top_eco2,setup_slack_ns,0.107748
dsk_top_eco2,synth_cells,9234
dsk_top_eco2,timed_endpoints,19454
dsk_top_eco2,wire_length_um,398704
dsk_top_spares,bench_drops,0
dsk_top_spares,bench_egress_extra_cycles,5
dsk_top_spares,bench_egress_gbps,1700.3
dsk_top_spares,bench_late,0
dsk_top_spares,bench_lookup_cycles,3
dsk_top_spares,bench_window_end_ns,5897.7
dsk_top_spares,bench_window_start_ns,4013.7
dsk_top_spares,cell_area_um2,2345.15
dsk_top_spares,core_area_um2,75146.2
dsk_top_spares,die_area_um2,76453.1
dsk_top_spares,excepted_endpoints,406
dsk_top_spares,exceptions,20
dsk_top_spares,hold_slack_ns,0.009946
dsk_top_spares,max_delays_ns,15.941
dsk_top_spares,period_ns,0.941
dsk_top_spares,power_mw,500.305
dsk_top_spares,setup_slack_ns,0.108177
dsk_top_spares,synth_cells,8973
dsk_top_spares,timed_endpoints,19446
dsk_top_spares,wire_length_um,398005
