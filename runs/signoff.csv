name,figure,value
vti,bench_hit_latency_cycles,11
vti,bench_lookups_per_kcycle,4000
vti,bench_miss_reads_per_kcycle_a_20,390
vti,bench_miss_reads_per_kcycle_a_40,265
vti,bench_miss_reads_per_kcycle_a_400,38
vti,bench_miss_reads_per_kcycle_b_20,333
vti,bench_miss_reads_per_kcycle_b_40,266
vti,bench_miss_reads_per_kcycle_b_400,38
vti,bench_workload_end_ns,2895
vti,bench_workload_start_ns,997
vti,cell_area_um2,17617.7
vti,core_area_um2,54480.5
vti,die_area_um2,54986.3
vti,excepted_endpoints,54042
vti,exceptions,9
vti,hold_slack_ns,0.004783
vti,lookups_g_per_s,4.24178
vti,max_delays_ns,4.243
vti,period_ns,0.943
vti,power_mw,149.647
vti,setup_slack_ns,0.005942
vti,synth_cells,90550
vti,timed_endpoints,130899
vti,wire_length_um,975672
vti_feedback_enable,bench_hit_latency_cycles,11
vti_feedback_enable,bench_lookups_per_kcycle,4000
vti_feedback_enable,bench_workload_end_ns,2960
vti_feedback_enable,bench_workload_start_ns,1058
vti_feedback_enable,cell_area_um2,16971.4
vti_feedback_enable,core_area_um2,54480.5
vti_feedback_enable,die_area_um2,54986.3
vti_feedback_enable,excepted_endpoints,52916
vti_feedback_enable,exceptions,9
vti_feedback_enable,hold_slack_ns,0.00532
vti_feedback_enable,lookups_g_per_s,4.24178
vti_feedback_enable,max_delays_ns,4.243
vti_feedback_enable,period_ns,0.943
vti_feedback_enable,power_mw,147.328
vti_feedback_enable,setup_slack_ns,0.011598
vti_feedback_enable,synth_cells,88284
vti_feedback_enable,timed_endpoints,128708
vti_feedback_enable,wire_length_um,964326
vti_hidden_cut,bench_hit_latency_cycles,11
vti_hidden_cut,bench_lookups_per_kcycle,4000
vti_hidden_cut,bench_workload_end_ns,2960
vti_hidden_cut,bench_workload_start_ns,1058
vti_hidden_cut,cell_area_um2,16971.4
vti_hidden_cut,core_area_um2,54480.5
vti_hidden_cut,die_area_um2,54986.3
vti_hidden_cut,excepted_endpoints,52916
vti_hidden_cut,exceptions,9
vti_hidden_cut,hold_slack_ns,0.00532
vti_hidden_cut,lookups_g_per_s,4.24178
vti_hidden_cut,max_delays_ns,4.243
vti_hidden_cut,period_ns,0.943
vti_hidden_cut,power_mw,147.328
vti_hidden_cut,setup_slack_ns,0.011598
vti_hidden_cut,synth_cells,88284
vti_hidden_cut,timed_endpoints,128708
vti_hidden_cut,wire_length_um,964326
vti_pin_metal,bench_hit_latency_cycles,11
vti_pin_metal,bench_lookups_per_kcycle,4000
vti_pin_metal,bench_workload_end_ns,2960
vti_pin_metal,bench_workload_start_ns,1058
vti_pin_metal,cell_area_um2,16971.4
vti_pin_metal,core_area_um2,54480.5
vti_pin_metal,die_area_um2,54986.3
vti_pin_metal,excepted_endpoints,52916
vti_pin_metal,exceptions,9
vti_pin_metal,hold_slack_ns,0.00532
vti_pin_metal,lookups_g_per_s,4.24178
vti_pin_metal,max_delays_ns,4.243
vti_pin_metal,period_ns,0.943
vti_pin_metal,power_mw,147.328
vti_pin_metal,setup_slack_ns,0.011598
vti_pin_metal,synth_cells,88284
vti_pin_metal,timed_endpoints,128708
vti_pin_metal,wire_length_um,964326
