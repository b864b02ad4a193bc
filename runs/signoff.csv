name,figure,value
lionrock_spc,bench_cross_pass_cycles,15
lionrock_spc,bench_cycles,11610
lionrock_spc,bench_frame_cycles,17
lionrock_spc,bench_frame_cycles_mean,17
lionrock_spc,bench_verdict_latency_cycles,27
lionrock_spc,bench_workload_end_ns,138074
lionrock_spc,bench_workload_start_ns,85606.4
lionrock_spc,cell_area_um2,730508
lionrock_spc,core_area_um2,5.62575e+06
lionrock_spc,die_area_um2,5.83232e+06
lionrock_spc,excepted_endpoints,12
lionrock_spc,exceptions,7
lionrock_spc,hold_slack_ns,0.06641
lionrock_spc,max_delays_ns,6.4
lionrock_spc,period_ns,12.8
lionrock_spc,power_mw,126.62
lionrock_spc,setup_slack_ns,0.03886
lionrock_spc,synth_cells,51238
lionrock_spc,timed_endpoints,54377
lionrock_spc,wire_length_um,4.33827e+06
