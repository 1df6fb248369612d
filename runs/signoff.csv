name,figure,value
vti,bench_hit_latency_cycles,11
vti,bench_lookups_per_kcycle,4000
vti,bench_workload_end_ns,2960
vti,bench_workload_start_ns,1058
vti,cell_area_um2,16577.6
vti,core_area_um2,54025.3
vti,die_area_um2,54528.9
vti,excepted_endpoints,48794
vti,exceptions,9
vti,hold_slack_ns,-0.001925
vti,lookups_g_per_s,4.24178
vti,max_delays_ns,4.243
vti,period_ns,0.943
vti,power_mw,141.037
vti,setup_slack_ns,-0.032176
vti,synth_cells,87914
vti,timed_endpoints,122493
vti,wire_length_um,923526
