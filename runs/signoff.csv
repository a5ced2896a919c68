name,figure,value
frltx,bench_ingress_words_per_kcycle,1000
frltx,bench_release_latency_port0_lane_clocks,6
frltx,bench_release_latency_port1_lane_clocks,6
frltx,cell_area_um2,3434.96
frltx,core_area_um2,37550.8
frltx,die_area_um2,38029.3
frltx,excepted_endpoints,1828
frltx,exceptions,14
frltx,hold_slack_ns,0.002353
frltx,max_delays_ns,0.943
frltx,period_ns,0.943
frltx,power_mw,125.511
frltx,setup_slack_ns,0.011195
frltx,synth_cells,20724
frltx,timed_endpoints,34017
frltx,wire_length_um,184756
frltx_lane,bench_ingress_words_per_kcycle,1000
frltx_lane,bench_release_latency_port0_lane_clocks,6
frltx_lane,bench_release_latency_port1_lane_clocks,6
frltx_lane,cell_area_um2,1758.11
frltx_lane,core_area_um2,2501.93
frltx_lane,die_area_um2,2658.53
frltx_lane,excepted_endpoints,520
frltx_lane,exceptions,21
frltx_lane,hold_slack_ns,0.009276
frltx_lane,max_delays_ns,0.943
frltx_lane,period_ns,0.943
frltx_lane,power_mw,1.7814
frltx_lane,setup_slack_ns,0.019146
frltx_lane,synth_cells,9160
frltx_lane,timed_endpoints,17381
frltx_lane,wire_length_um,59377
