name,figure,value
mud_head-base,bench_lanes,2
mud_head-base,bench_latency_cycles,260
mud_head-base,bench_loop_cycles,12
mud_head-base,bench_re_cycles,56
mud_head-base,cell_area_um2,3553.12
mud_head-base,core_area_um2,6573.25
mud_head-base,die_area_um2,6954.66
mud_head-base,excepted_endpoints,0
mud_head-base,exceptions,2
mud_head-base,hold_slack_ns,0.006683
mud_head-base,period_ns,0.909
mud_head-base,power_mw,9.45339
mud_head-base,setup_slack_ns,0.008749
mud_head-base,synth_cells,20883
mud_head-base,timed_endpoints,13714
mud_head-base,wire_length_um,86551.7
