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
rqt_lane_1143,bench_cu_cycles,2048
rqt_lane_1143,bench_cycles,17039
rqt_lane_1143,bench_decision_latency,2519
rqt_lane_1143,bench_power_from_ns,3906
rqt_lane_1143,bench_power_to_ns,12876
rqt_lane_1143,cell_area_um2,17789.8
rqt_lane_1143,core_area_um2,44282.6
rqt_lane_1143,die_area_um2,45478.2
rqt_lane_1143,excepted_endpoints,2616
rqt_lane_1143,exceptions,15
rqt_lane_1143,hold_slack_ns,0.007766
rqt_lane_1143,max_delays_ns,7.375
rqt_lane_1143,period_ns,0.875
rqt_lane_1143,power_mw,64.6563
rqt_lane_1143,setup_slack_ns,0.007863
rqt_lane_1143,synth_cells,125285
rqt_lane_1143,timed_endpoints,74518
rqt_lane_1143,wire_length_um,669190
rqt_lane_1143_1000,bench_cu_cycles,2048
rqt_lane_1143_1000,bench_cycles,17039
rqt_lane_1143_1000,bench_decision_latency,2519
rqt_lane_1143_1000,bench_power_from_ns,4459
rqt_lane_1143_1000,bench_power_to_ns,14699
rqt_lane_1143_1000,cell_area_um2,17789.8
rqt_lane_1143_1000,core_area_um2,44282.6
rqt_lane_1143_1000,die_area_um2,45478.2
rqt_lane_1143_1000,excepted_endpoints,2616
rqt_lane_1143_1000,exceptions,15
rqt_lane_1143_1000,hold_slack_ns,0.007766
rqt_lane_1143_1000,max_delays_ns,7.5
rqt_lane_1143_1000,period_ns,1
rqt_lane_1143_1000,power_mw,56.7683
rqt_lane_1143_1000,setup_slack_ns,0.132863
rqt_lane_1143_1000,synth_cells,125285
rqt_lane_1143_1000,timed_endpoints,74518
rqt_lane_1143_1000,wire_length_um,669190
rqt_lane_1_4_1,bench_cu_cycles,2048
rqt_lane_1_4_1,bench_cycles,17039
rqt_lane_1_4_1,bench_decision_latency,2519
rqt_lane_1_4_1,bench_power_from_ns,3906
rqt_lane_1_4_1,bench_power_to_ns,12876
rqt_lane_1_4_1,cell_area_um2,17853
rqt_lane_1_4_1,core_area_um2,44282.6
rqt_lane_1_4_1,die_area_um2,45478.2
rqt_lane_1_4_1,excepted_endpoints,2628
rqt_lane_1_4_1,exceptions,17
rqt_lane_1_4_1,hold_slack_ns,0.004159
rqt_lane_1_4_1,max_delays_ns,7.375
rqt_lane_1_4_1,period_ns,0.875
rqt_lane_1_4_1,power_mw,64.6576
rqt_lane_1_4_1,setup_slack_ns,0.007858
rqt_lane_1_4_1,synth_cells,124400
rqt_lane_1_4_1,timed_endpoints,75230
rqt_lane_1_4_1,wire_length_um,670229
rqt_lane_1_4_1_1000,bench_cu_cycles,2048
rqt_lane_1_4_1_1000,bench_cycles,17039
rqt_lane_1_4_1_1000,bench_decision_latency,2519
rqt_lane_1_4_1_1000,bench_power_from_ns,4459
rqt_lane_1_4_1_1000,bench_power_to_ns,14699
rqt_lane_1_4_1_1000,cell_area_um2,17853
rqt_lane_1_4_1_1000,core_area_um2,44282.6
rqt_lane_1_4_1_1000,die_area_um2,45478.2
rqt_lane_1_4_1_1000,excepted_endpoints,2628
rqt_lane_1_4_1_1000,exceptions,17
rqt_lane_1_4_1_1000,hold_slack_ns,0.004159
rqt_lane_1_4_1_1000,max_delays_ns,8.375
rqt_lane_1_4_1_1000,period_ns,1
rqt_lane_1_4_1_1000,power_mw,56.7695
rqt_lane_1_4_1_1000,setup_slack_ns,0.132858
rqt_lane_1_4_1_1000,synth_cells,124400
rqt_lane_1_4_1_1000,timed_endpoints,75230
rqt_lane_1_4_1_1000,wire_length_um,670229
rqt_lane_1_5,bench_cu_cycles,2048
rqt_lane_1_5,bench_cycles,17039
rqt_lane_1_5,bench_decision_latency,2519
rqt_lane_1_5,bench_power_from_ns,3906
rqt_lane_1_5,bench_power_to_ns,12876
rqt_lane_1_5,cell_area_um2,17853
rqt_lane_1_5,core_area_um2,44282.6
rqt_lane_1_5,die_area_um2,45478.2
rqt_lane_1_5,excepted_endpoints,2628
rqt_lane_1_5,exceptions,17
rqt_lane_1_5,hold_slack_ns,0.004173
rqt_lane_1_5,max_delays_ns,7.375
rqt_lane_1_5,period_ns,0.875
rqt_lane_1_5,power_mw,64.6607
rqt_lane_1_5,setup_slack_ns,0.007858
rqt_lane_1_5,synth_cells,123848
rqt_lane_1_5,timed_endpoints,75234
rqt_lane_1_5,wire_length_um,670684
rqt_lane_1_5_1000,bench_cu_cycles,2048
rqt_lane_1_5_1000,bench_cycles,17039
rqt_lane_1_5_1000,bench_decision_latency,2519
rqt_lane_1_5_1000,bench_power_from_ns,4459
rqt_lane_1_5_1000,bench_power_to_ns,14699
rqt_lane_1_5_1000,cell_area_um2,17853
rqt_lane_1_5_1000,core_area_um2,44282.6
rqt_lane_1_5_1000,die_area_um2,45478.2
rqt_lane_1_5_1000,excepted_endpoints,2628
rqt_lane_1_5_1000,exceptions,17
rqt_lane_1_5_1000,hold_slack_ns,0.004173
rqt_lane_1_5_1000,max_delays_ns,8.375
rqt_lane_1_5_1000,period_ns,1
rqt_lane_1_5_1000,power_mw,56.7722
rqt_lane_1_5_1000,setup_slack_ns,0.132858
rqt_lane_1_5_1000,synth_cells,123848
rqt_lane_1_5_1000,timed_endpoints,75234
rqt_lane_1_5_1000,wire_length_um,670684
