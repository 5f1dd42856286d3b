name,figure,value
fce_partition,bench_descriptors_per_cycle,2.407
fce_partition,bench_latency_cycles,9
fce_partition,cell_area_um2,6864.06
fce_partition,core_area_um2,15052.6
fce_partition,die_area_um2,15320.9
fce_partition,excepted_endpoints,0
fce_partition,exceptions,5
fce_partition,hold_slack_ns,0.008341
fce_partition,period_ns,0.943
fce_partition,power_mw,30.1598
fce_partition,setup_slack_ns,0.007093
fce_partition,synth_cells,36614
fce_partition,timed_endpoints,84719
fce_partition,wire_length_um,353962
tatting_fce,bench_descriptors_per_cycle,2.407
tatting_fce,bench_latency_cycles,9
tatting_fce,cell_area_um2,4605.27
tatting_fce,core_area_um2,141077
tatting_fce,die_area_um2,142058
tatting_fce,excepted_endpoints,1876
tatting_fce,exceptions,15
tatting_fce,hold_slack_ns,0.012352
tatting_fce,max_delays_ns,10.943
tatting_fce,multicycles,3
tatting_fce,period_ns,0.943
tatting_fce,power_mw,255.036
tatting_fce,setup_slack_ns,0.024804
tatting_fce,synth_cells,21188
tatting_fce,timed_endpoints,66151
tatting_fce,wire_length_um,322628
