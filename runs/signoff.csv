name,figure,value
spe_eigen,bench_decomposition_cycles,44438
spe_eigen,bench_latency_cycles,136
spe_eigen,bench_vector_interval_cycles,147
spe_eigen,bench_workload_end_ns,137395
spe_eigen,bench_workload_start_ns,2695
spe_eigen,cell_area_um2,7349.19
spe_eigen,core_area_um2,18321.8
spe_eigen,die_area_um2,18929.9
spe_eigen,excepted_endpoints,0
spe_eigen,exceptions,1
spe_eigen,hold_slack_ns,0.006713
spe_eigen,period_ns,1.017
spe_eigen,power_mw,35.2621
spe_eigen,setup_slack_ns,0.004542
spe_eigen,synth_cells,46418
spe_eigen,timed_endpoints,32749
spe_eigen,wire_length_um,275968
spe_eigen_eco,bench_decomposition_cycles,44438
spe_eigen_eco,bench_latency_cycles,135
spe_eigen_eco,bench_vector_interval_cycles,147
spe_eigen_eco,bench_workload_end_ns,137395
spe_eigen_eco,bench_workload_start_ns,2697
spe_eigen_eco,cell_area_um2,7349.19
spe_eigen_eco,core_area_um2,18321.8
spe_eigen_eco,die_area_um2,18929.9
spe_eigen_eco,excepted_endpoints,0
spe_eigen_eco,exceptions,1
spe_eigen_eco,hold_slack_ns,0.006713
spe_eigen_eco,period_ns,1.017
spe_eigen_eco,power_mw,35.2619
spe_eigen_eco,setup_slack_ns,0.004542
spe_eigen_eco,synth_cells,46418
spe_eigen_eco,timed_endpoints,32749
spe_eigen_eco,wire_length_um,275968
spe_lane,bench_decomposition_cycles,44438
spe_lane,bench_latency_cycles,136
spe_lane,bench_vector_interval_cycles,147
spe_lane,bench_workload_end_ns,137395
spe_lane,bench_workload_start_ns,2695
spe_lane,cell_area_um2,8573.24
spe_lane,core_area_um2,21170.2
spe_lane,die_area_um2,21830.9
spe_lane,excepted_endpoints,0
spe_lane,exceptions,1
spe_lane,hold_slack_ns,0.011919
spe_lane,period_ns,1.017
spe_lane,power_mw,37.3855
spe_lane,setup_slack_ns,0.003225
spe_lane,synth_cells,53040
spe_lane,timed_endpoints,34527
spe_lane,wire_length_um,272654
spe_lane_eco,bench_decomposition_cycles,44438
spe_lane_eco,bench_latency_cycles,135
spe_lane_eco,bench_vector_interval_cycles,147
spe_lane_eco,bench_workload_end_ns,137395
spe_lane_eco,bench_workload_start_ns,2697
spe_lane_eco,cell_area_um2,9472.25
spe_lane_eco,core_area_um2,21170.2
spe_lane_eco,die_area_um2,21830.9
spe_lane_eco,excepted_endpoints,0
spe_lane_eco,exceptions,1
spe_lane_eco,hold_slack_ns,0.008712
spe_lane_eco,period_ns,1.017
spe_lane_eco,power_mw,38.7739
spe_lane_eco,setup_slack_ns,0.003515
spe_lane_eco,synth_cells,59704
spe_lane_eco,timed_endpoints,37207
spe_lane_eco,wire_length_um,325704
spe_top,bench_decomposition_cycles,44438
spe_top,bench_latency_cycles,136
spe_top,bench_vector_interval_cycles,147
spe_top,bench_workload_end_ns,137395
spe_top,bench_workload_start_ns,2695
spe_top,cell_area_um2,4508.41
spe_top,core_area_um2,176321
spe_top,die_area_um2,178280
spe_top,excepted_endpoints,356
spe_top,exceptions,14
spe_top,hold_slack_ns,0.003264
spe_top,max_delays_ns,1
spe_top,period_ns,1.017
spe_top,power_mw,191.987
spe_top,setup_slack_ns,0.002791
spe_top,synth_cells,18741
spe_top,timed_endpoints,23008
spe_top,wire_length_um,511849
spe_top_eco,bench_decomposition_cycles,44438
spe_top_eco,bench_latency_cycles,135
spe_top_eco,bench_vector_interval_cycles,147
spe_top_eco,bench_workload_end_ns,137395
spe_top_eco,bench_workload_start_ns,2697
spe_top_eco,cell_area_um2,4539.12
spe_top_eco,core_area_um2,176321
spe_top_eco,die_area_um2,178280
spe_top_eco,excepted_endpoints,348
spe_top_eco,exceptions,14
spe_top_eco,hold_slack_ns,0.000755
spe_top_eco,max_delays_ns,1
spe_top_eco,period_ns,1.017
spe_top_eco,power_mw,197.446
spe_top_eco,setup_slack_ns,0.003257
spe_top_eco,synth_cells,18692
spe_top_eco,timed_endpoints,23008
spe_top_eco,wire_length_um,515217
