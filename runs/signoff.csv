name,figure,value
mud_head-base,bench_lanes,2
mud_head-base,bench_latency_cycles,260
mud_head-base,bench_loop_cycles,12
mud_head-base,bench_re_cycles,56
mud_head-base,cell_area_um2,3550.52
mud_head-base,core_area_um2,6573.25
mud_head-base,die_area_um2,6954.66
mud_head-base,excepted_endpoints,0
mud_head-base,exceptions,1
mud_head-base,hold_slack_ns,0.013138
mud_head-base,period_ns,0.909
mud_head-base,power_mw,9.46693
mud_head-base,setup_slack_ns,0.008503
mud_head-base,synth_cells,20883
mud_head-base,timed_endpoints,17058
mud_head-base,wire_length_um,86826.2
mud_head-eco,bench_lanes,2
mud_head-eco,bench_latency_cycles,260
mud_head-eco,bench_loop_cycles,12
mud_head-eco,bench_re_cycles,56
mud_head-eco,cell_area_um2,3561.75
mud_head-eco,core_area_um2,6573.25
mud_head-eco,die_area_um2,6954.66
mud_head-eco,eco_cells_changed,123
mud_head-eco,excepted_endpoints,0
mud_head-eco,exceptions,1
mud_head-eco,hold_slack_ns,0.013383
mud_head-eco,period_ns,0.909
mud_head-eco,power_mw,9.52436
mud_head-eco,setup_slack_ns,0.006058
mud_head-eco,synth_cells,20850
mud_head-eco,timed_endpoints,17058
mud_head-eco,wire_length_um,88568.4
mud_tile-base,bench_lanes,2
mud_tile-base,bench_latency_cycles,260
mud_tile-base,bench_loop_cycles,12
mud_tile-base,bench_re_cycles,56
mud_tile-base,cell_area_um2,4477.28
mud_tile-base,core_area_um2,17431.8
mud_tile-base,die_area_um2,18006.9
mud_tile-base,excepted_endpoints,0
mud_tile-base,exceptions,1
mud_tile-base,hold_slack_ns,0.001089
mud_tile-base,period_ns,0.909
mud_tile-base,power_mw,34.2002
mud_tile-base,setup_slack_ns,0.011452
mud_tile-base,synth_cells,23788
mud_tile-base,timed_endpoints,24263
mud_tile-base,wire_length_um,205717
mud_tile-eco,bench_lanes,2
mud_tile-eco,bench_latency_cycles,260
mud_tile-eco,bench_loop_cycles,12
mud_tile-eco,bench_re_cycles,56
mud_tile-eco,cell_area_um2,4490.65
mud_tile-eco,core_area_um2,17431.8
mud_tile-eco,die_area_um2,18006.9
mud_tile-eco,eco_cells_changed,141
mud_tile-eco,excepted_endpoints,0
mud_tile-eco,exceptions,1
mud_tile-eco,hold_slack_ns,0.00129
mud_tile-eco,period_ns,0.909
mud_tile-eco,power_mw,34.2499
mud_tile-eco,setup_slack_ns,0.013197
mud_tile-eco,synth_cells,23761
mud_tile-eco,timed_endpoints,24278
mud_tile-eco,wire_length_um,208536
mud_top-base,bench_lanes,2
mud_top-base,bench_latency_cycles,260
mud_top-base,bench_loop_cycles,12
mud_top-base,bench_re_cycles,56
mud_top-base,cell_area_um2,4762.29
mud_top-base,core_area_um2,195850
mud_top-base,die_area_um2,197883
mud_top-base,excepted_endpoints,276
mud_top-base,exceptions,19
mud_top-base,hold_slack_ns,0.003516
mud_top-base,latency_excess_cycles,-188
mud_top-base,max_delays_ns,10.909
mud_top-base,period_ns,0.909
mud_top-base,power_mw,157.763
mud_top-base,re_lane_cycles,112
mud_top-base,setup_slack_ns,0.012058
mud_top-base,synth_cells,25178
mud_top-base,timed_endpoints,24256
mud_top-base,wire_length_um,425845
mud_top-eco,bench_lanes,2
mud_top-eco,bench_latency_cycles,260
mud_top-eco,bench_loop_cycles,12
mud_top-eco,bench_re_cycles,56
mud_top-eco,cell_area_um2,4762.29
mud_top-eco,core_area_um2,195850
mud_top-eco,die_area_um2,197883
mud_top-eco,excepted_endpoints,276
mud_top-eco,exceptions,19
mud_top-eco,hold_slack_ns,0.003516
mud_top-eco,latency_excess_cycles,-188
mud_top-eco,max_delays_ns,10.909
mud_top-eco,period_ns,0.909
mud_top-eco,power_mw,158.019
mud_top-eco,re_lane_cycles,112
mud_top-eco,setup_slack_ns,0.011675
mud_top-eco,synth_cells,25178
mud_top-eco,timed_endpoints,24256
mud_top-eco,wire_length_um,425845
