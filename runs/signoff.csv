name,figure,value
fce_partition,bench_descriptors_per_cycle,2.407
fce_partition,bench_latency_cycles,9
fce_partition,cell_area_um2,6916.45
fce_partition,core_area_um2,14226.3
fce_partition,die_area_um2,14483.9
fce_partition,excepted_endpoints,0
fce_partition,exceptions,5
fce_partition,hold_slack_ns,0.009999
fce_partition,period_ns,0.943
fce_partition,power_mw,30.8285
fce_partition,setup_slack_ns,0.013126
fce_partition,synth_cells,36614
fce_partition,timed_endpoints,84727
fce_partition,wire_length_um,360366
tatting_fce,bench_descriptors_per_cycle,2.407
tatting_fce,bench_latency_cycles,9
tatting_fce,cell_area_um2,4533.83
tatting_fce,core_area_um2,133694
tatting_fce,die_area_um2,134632
tatting_fce,excepted_endpoints,1876
tatting_fce,exceptions,15
tatting_fce,hold_slack_ns,0.006791
tatting_fce,max_delays_ns,10.943
tatting_fce,multicycles,3
tatting_fce,period_ns,0.943
tatting_fce,power_mw,259.989
tatting_fce,setup_slack_ns,0.030641
tatting_fce,synth_cells,21233
tatting_fce,timed_endpoints,66151
tatting_fce,wire_length_um,293722
