name,figure,value
dsk_slice,bench_drops,0
dsk_slice,bench_egress_extra_cycles,5
dsk_slice,bench_egress_gbps,1700.3
dsk_slice,bench_late,0
dsk_slice,bench_lookup_cycles,3
dsk_slice,bench_window_end_ns,5897.7
dsk_slice,bench_window_start_ns,4013.7
dsk_slice,cell_area_um2,2249.72
dsk_slice,core_area_um2,10770.5
dsk_slice,die_area_um2,11223.6
dsk_slice,excepted_endpoints,6
dsk_slice,exceptions,6
dsk_slice,hold_slack_ns,0.009039
dsk_slice,max_delays_ns,0.941
dsk_slice,period_ns,0.941
dsk_slice,power_mw,116.416
dsk_slice,setup_slack_ns,0.112682
dsk_slice,synth_cells,10782
dsk_slice,timed_endpoints,17781
dsk_slice,wire_length_um,118417
