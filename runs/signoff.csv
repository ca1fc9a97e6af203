name,figure,value
abelia_gdc,bench_blend_pixels_per_cycle_unthrottled,1.99
abelia_gdc,bench_blend_rate_per_lane,1.445
abelia_gdc,bench_copy_rate_per_lane,1.452
abelia_gdc,bench_fetch_cycles_per_line,1044.9
abelia_gdc,bench_fetch_cycles_per_line_max,1058
abelia_gdc,bench_fill_rate_per_lane,1
abelia_gdc,bench_idle_end_ns,22327.4
abelia_gdc,bench_idle_start_ns,2327.4
abelia_gdc,bench_workload_end_ns,1.85898e+06
abelia_gdc,bench_workload_start_ns,608863
abelia_gdc,cell_area_um2,885505
abelia_gdc,core_area_um2,3.28486e+06
abelia_gdc,die_area_um2,3.36398e+06
abelia_gdc,excepted_endpoints,956
abelia_gdc,exceptions,18
abelia_gdc,hold_slack_ns,0.086403
abelia_gdc,max_delays_ns,7.52
abelia_gdc,period_ns,7.52
abelia_gdc,power_mw,20.3308
abelia_gdc,setup_slack_ns,0.167236
abelia_gdc,synth_cells,33033
abelia_gdc,timed_endpoints,40543
abelia_gdc,wire_length_um,2.53909e+06
