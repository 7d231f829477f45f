name,figure,value
oht_part,bench_cycles,36105
oht_part,bench_idle_end_ns,6016
oht_part,bench_idle_start_ns,461
oht_part,bench_partial_end_ns,17448
oht_part,bench_partial_start_ns,15665
oht_part,bench_slot_words_per_kcycle,916
oht_part,bench_workload_end_ns,37248
oht_part,bench_workload_start_ns,33297
oht_part,cell_area_um2,13765.2
oht_part,core_area_um2,42030.9
oht_part,die_area_um2,42925.8
oht_part,excepted_endpoints,0
oht_part,exceptions,7
oht_part,hold_slack_ns,0.01867
oht_part,period_ns,1.111
oht_part,power_mw,68.0601
oht_part,setup_slack_ns,0.018617
oht_part,synth_cells,63840
oht_part,timed_endpoints,121849
oht_part,wire_length_um,695202
oht_top,bench_cycles,36105
oht_top,bench_idle_end_ns,6016
oht_top,bench_idle_start_ns,461
oht_top,bench_partial_end_ns,18326
oht_top,bench_partial_start_ns,16544
oht_top,bench_slot_words_per_kcycle,916
oht_top,bench_workload_end_ns,37248
oht_top,bench_workload_start_ns,33297
oht_top,cell_area_um2,1934.39
oht_top,core_area_um2,369622
oht_top,die_area_um2,375517
oht_top,excepted_endpoints,1645
oht_top,exceptions,43
oht_top,hold_slack_ns,0.01241
oht_top,max_delays_ns,11.333
oht_top,period_ns,1.111
oht_top,power_mw,547.09
oht_top,setup_slack_ns,0.007644
oht_top,synth_cells,4633
oht_top,timed_endpoints,15717
oht_top,wire_length_um,890421
