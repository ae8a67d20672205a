name,figure,value
ssu,bench_aligned_20_substrings_per_kcycle,1000
ssu,bench_aligned_64_substrings_per_kcycle,1000
ssu,bench_ingest_beats_per_kcycle,1000
ssu,bench_output_beats_per_kcycle,953
ssu,bench_position_latency_cycles,5
ssu,bench_queries_per_kcycle,1000
ssu,bench_short_substrings_per_kcycle,930
ssu,bench_substring_latency_cycles,12
ssu,cell_area_um2,12362.8
ssu,core_area_um2,37033.2
ssu,die_area_um2,38820.1
ssu,excepted_endpoints,64476
ssu,exceptions,16
ssu,hold_slack_ns,-0.171728
ssu,max_delays_ns,10.8889
ssu,period_ns,0.8889
ssu,power_mw,113.999
ssu,setup_slack_ns,-0.146404
ssu,synth_cells,72909
ssu,timed_endpoints,86552
ssu,wire_length_um,832649
