name,figure,value
brubru,bench_dump_wait_cycles,4
brubru,bench_loop_dumps_per_kcycle,1000
brubru,bench_reload_latency_cycles,9
brubru,bench_samples_lost,0
brubru,bench_virus_end_ns,243973
brubru,bench_virus_start_ns,221173
brubru,cell_area_um2,908334
brubru,core_area_um2,2.62936e+06
brubru,die_area_um2,5.5131e+06
brubru,excepted_endpoints,7826
brubru,exceptions,42
brubru,hold_slack_ns,0.055093
brubru,max_delays_ns,7.5
brubru,multicycles,11
brubru,period_ns,7.518
brubru,power_mw,81.0116
brubru,setup_slack_ns,0.210687
brubru,synth_cells,35773
brubru,timed_endpoints,80911
brubru,wire_length_um,2.74349e+06
brubru-compact,bench_dump_wait_cycles,4
brubru-compact,bench_loop_dumps_per_kcycle,1000
brubru-compact,bench_reload_latency_cycles,9
brubru-compact,bench_samples_lost,0
brubru-compact,bench_virus_end_ns,243973
brubru-compact,bench_virus_start_ns,221173
brubru-compact,cell_area_um2,954534
brubru-compact,core_area_um2,2.02004e+06
brubru-compact,die_area_um2,4.6139e+06
brubru-compact,excepted_endpoints,7990
brubru-compact,exceptions,42
brubru-compact,hold_slack_ns,0.015137
brubru-compact,max_delays_ns,7.5
brubru-compact,multicycles,11
brubru-compact,period_ns,7.518
brubru-compact,power_mw,82.4918
brubru-compact,setup_slack_ns,0.141315
brubru-compact,synth_cells,37959
brubru-compact,timed_endpoints,82229
brubru-compact,wire_length_um,2.74497e+06
brubru-eco,bench_dump_wait_cycles,4
brubru-eco,bench_loop_dumps_per_kcycle,1000
brubru-eco,bench_reload_latency_cycles,9
brubru-eco,bench_samples_lost,0
brubru-eco,bench_virus_end_ns,243973
brubru-eco,bench_virus_start_ns,221173
brubru-eco,cell_area_um2,911056
brubru-eco,core_area_um2,2.62936e+06
brubru-eco,die_area_um2,5.5131e+06
brubru-eco,excepted_endpoints,7962
brubru-eco,exceptions,42
brubru-eco,hold_slack_ns,0.053373
brubru-eco,max_delays_ns,7.5
brubru-eco,multicycles,11
brubru-eco,period_ns,7.518
brubru-eco,power_mw,81.046
brubru-eco,setup_slack_ns,0.211879
brubru-eco,synth_cells,35664
brubru-eco,timed_endpoints,81089
brubru-eco,wire_length_um,2.77609e+06
