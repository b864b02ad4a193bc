name,figure,value
lionrock_spc,bench_cross_pass_cycles,15
lionrock_spc,bench_cycles,11584
lionrock_spc,bench_frame_cycles,17
lionrock_spc,bench_frame_cycles_mean,17
lionrock_spc,bench_verdict_latency_cycles,27
lionrock_spc,bench_workload_end_ns,137882
lionrock_spc,bench_workload_start_ns,85427.2
lionrock_spc,cell_area_um2,719752
lionrock_spc,core_area_um2,5.62575e+06
lionrock_spc,die_area_um2,5.83232e+06
lionrock_spc,excepted_endpoints,8
lionrock_spc,exceptions,7
lionrock_spc,hold_slack_ns,0.048765
lionrock_spc,max_delays_ns,6.4
lionrock_spc,period_ns,12.8
lionrock_spc,power_mw,123.724
lionrock_spc,setup_slack_ns,0.613015
lionrock_spc,synth_cells,50804
lionrock_spc,timed_endpoints,54275
lionrock_spc,wire_length_um,4.30322e+06
