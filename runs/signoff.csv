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
brubru-compact-a0,bench_dump_wait_cycles,4
brubru-compact-a0,bench_loop_dumps_per_kcycle,1000
brubru-compact-a0,bench_reload_latency_cycles,9
brubru-compact-a0,bench_samples_lost,0
brubru-compact-a0,bench_virus_end_ns,243973
brubru-compact-a0,bench_virus_start_ns,221173
brubru-compact-a0,cell_area_um2,971588
brubru-compact-a0,core_area_um2,2.04107e+06
brubru-compact-a0,die_area_um2,4.64402e+06
brubru-compact-a0,excepted_endpoints,7976
brubru-compact-a0,exceptions,42
brubru-compact-a0,hold_slack_ns,0.069946
brubru-compact-a0,max_delays_ns,7.5
brubru-compact-a0,multicycles,11
brubru-compact-a0,period_ns,7.518
brubru-compact-a0,power_mw,83.669
brubru-compact-a0,setup_slack_ns,0.124178
brubru-compact-a0,synth_cells,37955
brubru-compact-a0,timed_endpoints,82618
brubru-compact-a0,wire_length_um,2.77691e+06
brubru-compact-a1,bench_dump_wait_cycles,4
brubru-compact-a1,bench_loop_dumps_per_kcycle,1000
brubru-compact-a1,bench_reload_latency_cycles,9
brubru-compact-a1,bench_samples_lost,0
brubru-compact-a1,bench_virus_end_ns,243973
brubru-compact-a1,bench_virus_start_ns,221173
brubru-compact-a1,cell_area_um2,971588
brubru-compact-a1,core_area_um2,2.04107e+06
brubru-compact-a1,die_area_um2,4.64402e+06
brubru-compact-a1,excepted_endpoints,7988
brubru-compact-a1,exceptions,42
brubru-compact-a1,hold_slack_ns,0.069947
brubru-compact-a1,max_delays_ns,7.5
brubru-compact-a1,multicycles,11
brubru-compact-a1,period_ns,7.518
brubru-compact-a1,power_mw,83.6649
brubru-compact-a1,setup_slack_ns,0.124133
brubru-compact-a1,synth_cells,38044
brubru-compact-a1,timed_endpoints,82634
brubru-compact-a1,wire_length_um,2.78418e+06
brubru-compact-b0,bench_dump_wait_cycles,4
brubru-compact-b0,bench_loop_dumps_per_kcycle,1000
brubru-compact-b0,bench_reload_latency_cycles,9
brubru-compact-b0,bench_samples_lost,0
brubru-compact-b0,bench_virus_end_ns,243973
brubru-compact-b0,bench_virus_start_ns,221173
brubru-compact-b0,cell_area_um2,919924
brubru-compact-b0,core_area_um2,1.88236e+06
brubru-compact-b0,die_area_um2,4.4016e+06
brubru-compact-b0,excepted_endpoints,8006
brubru-compact-b0,exceptions,42
brubru-compact-b0,hold_slack_ns,0.055721
brubru-compact-b0,max_delays_ns,7.5
brubru-compact-b0,multicycles,11
brubru-compact-b0,period_ns,7.518
brubru-compact-b0,power_mw,77.2619
brubru-compact-b0,setup_slack_ns,0.209813
brubru-compact-b0,synth_cells,35831
brubru-compact-b0,timed_endpoints,79871
brubru-compact-b0,wire_length_um,2.69249e+06
brubru-compact-b1,bench_dump_wait_cycles,4
brubru-compact-b1,bench_loop_dumps_per_kcycle,1000
brubru-compact-b1,bench_reload_latency_cycles,9
brubru-compact-b1,bench_samples_lost,0
brubru-compact-b1,bench_virus_end_ns,243973
brubru-compact-b1,bench_virus_start_ns,221173
brubru-compact-b1,cell_area_um2,919924
brubru-compact-b1,core_area_um2,1.88236e+06
brubru-compact-b1,die_area_um2,4.4016e+06
brubru-compact-b1,excepted_endpoints,8186
brubru-compact-b1,exceptions,42
brubru-compact-b1,hold_slack_ns,0.056235
brubru-compact-b1,max_delays_ns,7.5
brubru-compact-b1,multicycles,11
brubru-compact-b1,period_ns,7.518
brubru-compact-b1,power_mw,77.2622
brubru-compact-b1,setup_slack_ns,0.209813
brubru-compact-b1,synth_cells,35918
brubru-compact-b1,timed_endpoints,79875
brubru-compact-b1,wire_length_um,2.69288e+06
brubru-compact-b2,bench_dump_wait_cycles,4
brubru-compact-b2,bench_loop_dumps_per_kcycle,1000
brubru-compact-b2,bench_reload_latency_cycles,9
brubru-compact-b2,bench_samples_lost,0
brubru-compact-b2,bench_virus_end_ns,243973
brubru-compact-b2,bench_virus_start_ns,221173
brubru-compact-b2,cell_area_um2,919924
brubru-compact-b2,core_area_um2,1.88236e+06
brubru-compact-b2,die_area_um2,4.4016e+06
brubru-compact-b2,excepted_endpoints,8186
brubru-compact-b2,exceptions,42
brubru-compact-b2,hold_slack_ns,0.056221
brubru-compact-b2,max_delays_ns,7.5
brubru-compact-b2,multicycles,11
brubru-compact-b2,period_ns,7.518
brubru-compact-b2,power_mw,77.4999
brubru-compact-b2,setup_slack_ns,0.209813
brubru-compact-b2,synth_cells,35944
brubru-compact-b2,timed_endpoints,79875
brubru-compact-b2,wire_length_um,2.69362e+06
brubru-compact-c0,bench_dump_wait_cycles,4
brubru-compact-c0,bench_loop_dumps_per_kcycle,1000
brubru-compact-c0,bench_reload_latency_cycles,9
brubru-compact-c0,bench_samples_lost,0
brubru-compact-c0,bench_virus_end_ns,243973
brubru-compact-c0,bench_virus_start_ns,221173
brubru-compact-c0,cell_area_um2,928976
brubru-compact-c0,core_area_um2,1.88236e+06
brubru-compact-c0,die_area_um2,4.4016e+06
brubru-compact-c0,excepted_endpoints,8214
brubru-compact-c0,exceptions,42
brubru-compact-c0,hold_slack_ns,0.105195
brubru-compact-c0,max_delays_ns,7.5
brubru-compact-c0,multicycles,11
brubru-compact-c0,period_ns,7.518
brubru-compact-c0,power_mw,72.3884
brubru-compact-c0,setup_slack_ns,0.259421
brubru-compact-c0,synth_cells,35933
brubru-compact-c0,timed_endpoints,79931
brubru-compact-c0,wire_length_um,2.72929e+06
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
