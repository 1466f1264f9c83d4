name,figure,value
aru_tile,bench_decisions_per_cycle,16
aru_tile,bench_latency_cycles,7
aru_tile,bench_playback_end_ns,5892
aru_tile,bench_playback_start_ns,4643
aru_tile,cell_area_um2,3478.53
aru_tile,core_area_um2,4924.25
aru_tile,die_area_um2,5232.06
aru_tile,excepted_endpoints,0
aru_tile,exceptions,1
aru_tile,hold_slack_ns,0.009563
aru_tile,period_ns,0.8333
aru_tile,power_mw,8.36786
aru_tile,setup_slack_ns,0.022332
aru_tile,synth_cells,23360
aru_tile,timed_endpoints,11490
aru_tile,wire_length_um,164072
aru_top,bench_decisions_per_cycle,16
aru_top,bench_latency_cycles,7
aru_top,bench_playback_end_ns,5892
aru_top,bench_playback_start_ns,4643
aru_top,cell_area_um2,7639.85
aru_top,core_area_um2,107310
aru_top,die_area_um2,108730
aru_top,excepted_endpoints,1340
aru_top,exceptions,17
aru_top,hold_slack_ns,0.005058
aru_top,max_delays_ns,10.8333
aru_top,period_ns,0.8333
aru_top,power_mw,156.133
aru_top,setup_slack_ns,0.03589
aru_top,synth_cells,27032
aru_top,timed_endpoints,59065
aru_top,wire_length_um,1.61441e+06
