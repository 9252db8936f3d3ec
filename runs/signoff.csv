name,figure,value
spe_eigen,bench_decomposition_cycles,44438
spe_eigen,bench_latency_cycles,136
spe_eigen,bench_vector_interval_cycles,147
spe_eigen,bench_workload_end_ns,137395
spe_eigen,bench_workload_start_ns,2695
spe_eigen,cell_area_um2,6929.86
spe_eigen,core_area_um2,18321.8
spe_eigen,die_area_um2,18929.9
spe_eigen,excepted_endpoints,0
spe_eigen,exceptions,2
spe_eigen,hold_slack_ns,0.003013
spe_eigen,period_ns,1.017
spe_eigen,power_mw,35.3234
spe_eigen,setup_slack_ns,-0.016097
spe_eigen,synth_cells,46418
spe_eigen,timed_endpoints,26442
spe_eigen,wire_length_um,263288
spe_lane,bench_decomposition_cycles,44438
spe_lane,bench_latency_cycles,136
spe_lane,bench_vector_interval_cycles,147
spe_lane,bench_workload_end_ns,137395
spe_lane,bench_workload_start_ns,2695
spe_lane,cell_area_um2,8352.43
spe_lane,core_area_um2,21170.2
spe_lane,die_area_um2,21830.9
spe_lane,excepted_endpoints,0
spe_lane,exceptions,2
spe_lane,hold_slack_ns,-0.005662
spe_lane,period_ns,1.017
spe_lane,power_mw,37.5821
spe_lane,setup_slack_ns,-0.022665
spe_lane,synth_cells,52668
spe_lane,timed_endpoints,27642
spe_lane,wire_length_um,262147
