name,figure,value
ssu,bench_aligned_20_substrings_per_kcycle,1000
ssu,bench_aligned_64_substrings_per_kcycle,1000
ssu,bench_ingest_beats_per_kcycle,1000
ssu,bench_output_beats_per_kcycle,953
ssu,bench_position_latency_cycles,5
ssu,bench_queries_per_kcycle,1000
ssu,bench_short_substrings_per_kcycle,930
ssu,bench_substring_latency_cycles,12
ssu,cell_area_um2,13414.1
ssu,core_area_um2,37033.2
ssu,die_area_um2,38820.1
ssu,excepted_endpoints,64520
ssu,exceptions,16
ssu,hold_slack_ns,0.005997
ssu,max_delays_ns,10.8889
ssu,period_ns,0.8889
ssu,power_mw,111.932
ssu,setup_slack_ns,0.001573
ssu,synth_cells,73056
ssu,timed_endpoints,86607
ssu,wire_length_um,863183
ssu_eco,bench_aligned_20_substrings_per_kcycle,1000
ssu_eco,bench_aligned_64_substrings_per_kcycle,1000
ssu_eco,bench_ingest_beats_per_kcycle,1000
ssu_eco,bench_output_beats_per_kcycle,953
ssu_eco,bench_position_latency_cycles,5
ssu_eco,bench_queries_per_kcycle,1000
ssu_eco,bench_short_substrings_per_kcycle,930
ssu_eco,bench_substring_latency_cycles,12
ssu_eco,cell_area_um2,13444.6
ssu_eco,core_area_um2,37033.2
ssu_eco,die_area_um2,38820.1
ssu_eco,eco_cells_added_or_moved,268
ssu_eco,excepted_endpoints,64520
ssu_eco,exceptions,16
ssu_eco,hold_slack_ns,0.005997
ssu_eco,max_delays_ns,10.8889
ssu_eco,period_ns,0.8889
ssu_eco,power_mw,111.984
ssu_eco,setup_slack_ns,0.001573
ssu_eco,synth_cells,73026
ssu_eco,timed_endpoints,86607
ssu_eco,wire_length_um,866177
