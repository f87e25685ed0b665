name,figure,value
sre_lane,bench_lane_request_interval_cycles,113
sre_lane,cell_area_um2,11492.5
sre_lane,core_area_um2,22652.2
sre_lane,die_area_um2,23014.3
sre_lane,excepted_endpoints,0
sre_lane,exceptions,2
sre_lane,hold_slack_ns,0.009226
sre_lane,period_ns,0.7407
sre_lane,power_mw,92.8943
sre_lane,setup_slack_ns,0.021741
sre_lane,synth_cells,59681
sre_lane,timed_endpoints,71022
sre_lane,wire_length_um,678640
sre_norm,bench_norm_latency_cycles,17
sre_norm,cell_area_um2,17071.5
sre_norm,core_area_um2,19598.9
sre_norm,die_area_um2,20297.7
sre_norm,excepted_endpoints,0
sre_norm,exceptions,2
sre_norm,hold_slack_ns,0.00712
sre_norm,norm_latency_spread_cycles,0
sre_norm,period_ns,0.7407
sre_norm,power_mw,39.1739
sre_norm,setup_slack_ns,0.013849
sre_norm,synth_cells,86072
sre_norm,timed_endpoints,81858
sre_norm,wire_length_um,586624
sre_top,bench_merge_width,4
sre_top,bench_request_interval_cycles,114
sre_top,bench_workload_end_ns,3948
sre_top,bench_workload_start_ns,1329
sre_top,cell_area_um2,5120.55
sre_top,core_area_um2,155275
sre_top,die_area_um2,156132
sre_top,excepted_endpoints,112
sre_top,exceptions,8
sre_top,hold_slack_ns,0.00675
sre_top,max_delays_ns,0.7407
sre_top,period_ns,0.7407
sre_top,power_mw,21.8397
sre_top,request_interval_times_width,456
sre_top,setup_slack_ns,0.009956
sre_top,synth_cells,17503
sre_top,timed_endpoints,42724
sre_top,wire_length_um,472226
