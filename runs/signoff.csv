name,figure,value
mctf,bench_cycles,19839
mctf,bench_cycles_per_block,38.1
mctf,bench_output_end_ns,17945.8
mctf,bench_output_msps,4119.7
mctf,bench_output_start_ns,6015.9
mctf,cell_area_um2,31944.8
mctf,core_area_um2,59770.4
mctf,die_area_um2,62329.5
mctf,excepted_endpoints,516
mctf,exceptions,12
mctf,hold_slack_ns,0.012459
mctf,max_delays_ns,0.943
mctf,multicycles,21
mctf,period_ns,0.943
mctf,power_mw,211.092
mctf,setup_slack_ns,0.049707
mctf,synth_cells,154729
mctf,timed_endpoints,215032
mctf,wire_length_um,1.78211e+06
mctf_eco1,bench_cycles,26202
mctf_eco1,bench_cycles_per_block,58.8
mctf_eco1,bench_output_end_ns,23947
mctf_eco1,bench_output_msps,3073.3
mctf_eco1,bench_output_start_ns,7954.7
mctf_eco1,cell_area_um2,25934.7
mctf_eco1,core_area_um2,59770.4
mctf_eco1,die_area_um2,62329.5
mctf_eco1,excepted_endpoints,516
mctf_eco1,exceptions,11
mctf_eco1,hold_slack_ns,0.009008
mctf_eco1,max_delays_ns,0.943
mctf_eco1,multicycles,21
mctf_eco1,period_ns,0.943
mctf_eco1,power_mw,196.422
mctf_eco1,setup_slack_ns,0.039039
mctf_eco1,synth_cells,132229
mctf_eco1,timed_endpoints,136882
mctf_eco1,wire_length_um,1.49973e+06
