name,figure,value
d2d_lane,bench_cycles,23447
d2d_lane,bench_throughput_gbytes_per_s,63.958
d2d_lane,cell_area_um2,2237.94
d2d_lane,core_area_um2,3412.45
d2d_lane,die_area_um2,3685.97
d2d_lane,excepted_endpoints,3946
d2d_lane,exceptions,16
d2d_lane,hold_slack_ns,0.013191
d2d_lane,max_delays_ns,1.3
d2d_lane,period_ns,1
d2d_lane,power_mw,5.34245
d2d_lane,setup_slack_ns,0.104418
d2d_lane,synth_cells,8782
d2d_lane,timed_endpoints,15692
d2d_lane,wire_length_um,76267.6
d2d_lane_18g,bench_cycles,23447
d2d_lane_18g,bench_throughput_gbytes_per_s,71.96
d2d_lane_18g,cell_area_um2,2237.94
d2d_lane_18g,core_area_um2,3412.45
d2d_lane_18g,die_area_um2,3685.97
d2d_lane_18g,excepted_endpoints,3946
d2d_lane_18g,exceptions,16
d2d_lane_18g,hold_slack_ns,0.013191
d2d_lane_18g,max_delays_ns,1.211
d2d_lane_18g,period_ns,0.8888
d2d_lane_18g,power_mw,6.00721
d2d_lane_18g,setup_slack_ns,0.043388
d2d_lane_18g,synth_cells,8782
d2d_lane_18g,timed_endpoints,15692
d2d_lane_18g,wire_length_um,76267.6
d2d_lane_eco1,bench_cycles,23448
d2d_lane_eco1,bench_throughput_gbytes_per_s,63.958
d2d_lane_eco1,cell_area_um2,2212
d2d_lane_eco1,core_area_um2,3367.98
d2d_lane_eco1,die_area_um2,3639.75
d2d_lane_eco1,excepted_endpoints,3934
d2d_lane_eco1,exceptions,16
d2d_lane_eco1,hold_slack_ns,0.008456
d2d_lane_eco1,max_delays_ns,1.3
d2d_lane_eco1,period_ns,1
d2d_lane_eco1,power_mw,5.26708
d2d_lane_eco1,setup_slack_ns,0.038411
d2d_lane_eco1,synth_cells,8579
d2d_lane_eco1,timed_endpoints,15702
d2d_lane_eco1,wire_length_um,71093.7
d2d_rx,bench_cycles,23447
d2d_rx,bench_throughput_gbytes_per_s,63.958
d2d_rx,cell_area_um2,2419.9
d2d_rx,core_area_um2,48761.9
d2d_rx,die_area_um2,50199.6
d2d_rx,excepted_endpoints,72
d2d_rx,exceptions,10
d2d_rx,hold_slack_ns,-0.093422
d2d_rx,max_delays_ns,0.8
d2d_rx,period_ns,1
d2d_rx,power_mw,142.216
d2d_rx,setup_slack_ns,0.133244
d2d_rx,synth_cells,12723
d2d_rx,timed_endpoints,14982
d2d_rx,wire_length_um,185071
d2d_rx_18g,bench_cycles,23447
d2d_rx_18g,bench_throughput_gbytes_per_s,71.96
d2d_rx_18g,cell_area_um2,2419.9
d2d_rx_18g,core_area_um2,48761.9
d2d_rx_18g,die_area_um2,50199.6
d2d_rx_18g,excepted_endpoints,72
d2d_rx_18g,exceptions,10
d2d_rx_18g,hold_slack_ns,-0.093422
d2d_rx_18g,max_delays_ns,0.711
d2d_rx_18g,period_ns,0.8888
d2d_rx_18g,power_mw,159.827
d2d_rx_18g,setup_slack_ns,0.022043
d2d_rx_18g,synth_cells,12723
d2d_rx_18g,timed_endpoints,14982
d2d_rx_18g,wire_length_um,185071
d2d_rx_eco1,bench_cycles,23448
d2d_rx_eco1,bench_throughput_gbytes_per_s,63.958
d2d_rx_eco1,cell_area_um2,2317.48
d2d_rx_eco1,core_area_um2,48138.6
d2d_rx_eco1,die_area_um2,49565.5
d2d_rx_eco1,excepted_endpoints,72
d2d_rx_eco1,exceptions,10
d2d_rx_eco1,hold_slack_ns,-0.107189
d2d_rx_eco1,max_delays_ns,0.8
d2d_rx_eco1,period_ns,1
d2d_rx_eco1,power_mw,141.431
d2d_rx_eco1,setup_slack_ns,0.03847
d2d_rx_eco1,synth_cells,11476
d2d_rx_eco1,timed_endpoints,13982
d2d_rx_eco1,wire_length_um,173300
