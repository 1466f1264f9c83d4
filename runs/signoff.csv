name,figure,value
aru_tile,bench_decisions_per_cycle,16
aru_tile,bench_latency_cycles,7
aru_tile,bench_playback_end_ns,5892
aru_tile,bench_playback_start_ns,4643
aru_tile,cell_area_um2,3570.35
aru_tile,core_area_um2,4924.25
aru_tile,die_area_um2,5232.06
aru_tile,excepted_endpoints,0
aru_tile,exceptions,3
aru_tile,hold_slack_ns,0.011226
aru_tile,period_ns,0.8333
aru_tile,power_mw,8.87964
aru_tile,setup_slack_ns,0.0184
aru_tile,synth_cells,23047
aru_tile,timed_endpoints,11566
aru_tile,wire_length_um,160877
aru_tile_eco,bench_decisions_per_cycle,16
aru_tile_eco,bench_latency_cycles,7
aru_tile_eco,bench_playback_end_ns,5892
aru_tile_eco,bench_playback_start_ns,4643
aru_tile_eco,cell_area_um2,3518.47
aru_tile_eco,core_area_um2,4924.25
aru_tile_eco,die_area_um2,5232.06
aru_tile_eco,excepted_endpoints,0
aru_tile_eco,exceptions,3
aru_tile_eco,hold_slack_ns,0.009531
aru_tile_eco,period_ns,0.8333
aru_tile_eco,power_mw,8.4143
aru_tile_eco,setup_slack_ns,0.018311
aru_tile_eco,synth_cells,23047
aru_tile_eco,timed_endpoints,11566
aru_tile_eco,wire_length_um,164817
aru_top,bench_decisions_per_cycle,16
aru_top,bench_latency_cycles,7
aru_top,bench_playback_end_ns,5892
aru_top,bench_playback_start_ns,4643
aru_top,cell_area_um2,7841.59
aru_top,core_area_um2,107310
aru_top,die_area_um2,108730
aru_top,excepted_endpoints,1344
aru_top,exceptions,19
aru_top,hold_slack_ns,0.002904
aru_top,max_delays_ns,10.8333
aru_top,period_ns,0.8333
aru_top,power_mw,160.348
aru_top,setup_slack_ns,0.067146
aru_top,synth_cells,26897
aru_top,timed_endpoints,59264
aru_top,wire_length_um,1.59004e+06
aru_top_eco,bench_decisions_per_cycle,16
aru_top_eco,bench_latency_cycles,7
aru_top_eco,bench_playback_end_ns,5892
aru_top_eco,bench_playback_start_ns,4643
aru_top_eco,cell_area_um2,7715.79
aru_top_eco,core_area_um2,107310
aru_top_eco,die_area_um2,108730
aru_top_eco,excepted_endpoints,1340
aru_top_eco,exceptions,19
aru_top_eco,hold_slack_ns,0.007637
aru_top_eco,max_delays_ns,10.8333
aru_top_eco,period_ns,0.8333
aru_top_eco,power_mw,156.462
aru_top_eco,setup_slack_ns,0.028332
aru_top_eco,synth_cells,26937
aru_top_eco,timed_endpoints,59156
aru_top_eco,wire_length_um,1.61712e+06
