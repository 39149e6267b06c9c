name,figure,value
rqt_lane,bench_cu_cycles,2048
rqt_lane,bench_cycles,17039
rqt_lane,bench_decision_latency,2519
rqt_lane,bench_power_from_ns,4459
rqt_lane,bench_power_to_ns,14699
rqt_lane,cell_area_um2,17583.6
rqt_lane,core_area_um2,44282.6
rqt_lane,die_area_um2,45478.2
rqt_lane,excepted_endpoints,2616
rqt_lane,exceptions,15
rqt_lane,hold_slack_ns,0.001764
rqt_lane,max_delays_ns,7.5
rqt_lane,period_ns,1
rqt_lane,power_mw,56.7123
rqt_lane,setup_slack_ns,0.028898
rqt_lane,synth_cells,125360
rqt_lane,timed_endpoints,74519
rqt_lane,wire_length_um,655435
