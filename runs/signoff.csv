name,figure,value
rse_lane,bench_lane_gbps_min,281.63
rse_lane,bench_reduce_latency_cycles,8
rse_lane,cell_area_um2,9048.57
rse_lane,core_area_um2,22280.8
rse_lane,die_area_um2,23872.2
rse_lane,excepted_endpoints,0
rse_lane,exceptions,4
rse_lane,hold_slack_ns,0.007934
rse_lane,period_ns,0.909
rse_lane,power_mw,59.1522
rse_lane,setup_slack_ns,0.020123
rse_lane,synth_cells,48406
rse_lane,timed_endpoints,47558
rse_lane,wire_length_um,569897
rse_top,bench_lane_gbps_min,281.63
rse_top,bench_reduce_latency_cycles,8
rse_top,cell_area_um2,4751.04
rse_top,core_area_um2,121100
rse_top,die_area_um2,122618
rse_top,excepted_endpoints,8
rse_top,exceptions,8
rse_top,hold_slack_ns,0.001759
rse_top,max_delays_ns,0.909
rse_top,period_ns,0.909
rse_top,power_mw,274.063
rse_top,setup_slack_ns,-0.032039
rse_top,synth_cells,25138
rse_top,timed_endpoints,23924
rse_top,wire_length_um,492067
