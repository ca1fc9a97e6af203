name,figure,value
abelia_gdc,bench_blend_pixels_per_cycle_unthrottled,1.99
abelia_gdc,bench_blend_rate_per_lane,1.323
abelia_gdc,bench_copy_rate_per_lane,1.452
abelia_gdc,bench_fetch_cycles_per_line,1046
abelia_gdc,bench_fetch_cycles_per_line_max,1064
abelia_gdc,bench_fill_rate_per_lane,1
abelia_gdc,bench_idle_end_ns,22523.2
abelia_gdc,bench_idle_start_ns,2523.2
abelia_gdc,bench_workload_end_ns,2.11842e+06
abelia_gdc,bench_workload_start_ns,608863
abelia_gdc,cell_area_um2,813269
abelia_gdc,core_area_um2,4.28169e+06
abelia_gdc,die_area_um2,4.37192e+06
abelia_gdc,excepted_endpoints,950
abelia_gdc,exceptions,18
abelia_gdc,hold_slack_ns,0.055969
abelia_gdc,max_delays_ns,8.51
abelia_gdc,period_ns,8.51
abelia_gdc,power_mw,17.8028
abelia_gdc,setup_slack_ns,0.811045
abelia_gdc,synth_cells,31505
abelia_gdc,timed_endpoints,38151
abelia_gdc,wire_length_um,2.6399e+06
abelia_gdc-eco1,bench_blend_pixels_per_cycle_unthrottled,1.99
abelia_gdc-eco1,bench_blend_rate_per_lane,1.323
abelia_gdc-eco1,bench_copy_rate_per_lane,1.452
abelia_gdc-eco1,bench_fetch_cycles_per_line,1046
abelia_gdc-eco1,bench_fetch_cycles_per_line_max,1064
abelia_gdc-eco1,bench_fill_rate_per_lane,1
abelia_gdc-eco1,bench_idle_end_ns,22523.2
abelia_gdc-eco1,bench_idle_start_ns,2523.2
abelia_gdc-eco1,bench_workload_end_ns,2.11842e+06
abelia_gdc-eco1,bench_workload_start_ns,608863
abelia_gdc-eco1,cell_area_um2,814377
abelia_gdc-eco1,core_area_um2,4.28169e+06
abelia_gdc-eco1,die_area_um2,4.37192e+06
abelia_gdc-eco1,excepted_endpoints,956
abelia_gdc-eco1,exceptions,18
abelia_gdc-eco1,hold_slack_ns,0.055682
abelia_gdc-eco1,max_delays_ns,8.51
abelia_gdc-eco1,period_ns,8.51
abelia_gdc-eco1,power_mw,17.8061
abelia_gdc-eco1,setup_slack_ns,0.811008
abelia_gdc-eco1,synth_cells,31589
abelia_gdc-eco1,timed_endpoints,38217
abelia_gdc-eco1,wire_length_um,2.64716e+06
