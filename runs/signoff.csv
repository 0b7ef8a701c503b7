name,figure,value
rse_lane,bench_lane_gbps_min,281.63
rse_lane,bench_reduce_latency_cycles,8
rse_lane,cell_area_um2,8842.1
rse_lane,core_area_um2,22280.8
rse_lane,die_area_um2,23872.2
rse_lane,excepted_endpoints,0
rse_lane,exceptions,4
rse_lane,hold_slack_ns,-0.005526
rse_lane,period_ns,0.909
rse_lane,power_mw,56.8546
rse_lane,setup_slack_ns,-0.02362
rse_lane,synth_cells,49027
rse_lane,timed_endpoints,48110
rse_lane,wire_length_um,560825
