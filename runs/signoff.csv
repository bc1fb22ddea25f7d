name,figure,value
fpi_lane,bench_dac_samples_per_cycle,8
fpi_lane,bench_max_read_to_dac_cycles,17
fpi_lane,bench_workload_end_ns,14425.2
fpi_lane,bench_workload_start_ns,6920.2
fpi_lane,cell_area_um2,2665.65
fpi_lane,core_area_um2,4574.84
fpi_lane,die_area_um2,4899.1
fpi_lane,excepted_endpoints,0
fpi_lane,exceptions,1
fpi_lane,hold_slack_ns,0.0053
fpi_lane,period_ns,0.887784
fpi_lane,power_mw,6.99858
fpi_lane,setup_slack_ns,0.00473
fpi_lane,synth_cells,19475
fpi_lane,timed_endpoints,8466
fpi_lane,wire_length_um,104871
fpi_lane_1228,bench_dac_samples_per_cycle,8
fpi_lane_1228,bench_max_read_to_dac_cycles,17
fpi_lane_1228,bench_workload_end_ns,13585.2
fpi_lane_1228,bench_workload_start_ns,6548.6
fpi_lane_1228,cell_area_um2,2672.51
fpi_lane_1228,core_area_um2,4574.84
fpi_lane_1228,die_area_um2,4899.1
fpi_lane_1228,excepted_endpoints,0
fpi_lane_1228,exceptions,1
fpi_lane_1228,hold_slack_ns,0.00227
fpi_lane_1228,period_ns,0.813802
fpi_lane_1228,power_mw,7.54857
fpi_lane_1228,setup_slack_ns,0.00374
fpi_lane_1228,synth_cells,19475
fpi_lane_1228,timed_endpoints,8466
fpi_lane_1228,wire_length_um,105616
peregrine_fpi,bench_dac_samples_per_cycle,8
peregrine_fpi,bench_max_read_to_dac_cycles,17
peregrine_fpi,bench_workload_end_ns,14425.2
peregrine_fpi,bench_workload_start_ns,6920.2
peregrine_fpi,cell_area_um2,2541.92
peregrine_fpi,core_area_um2,85531.8
peregrine_fpi,die_area_um2,86964.2
peregrine_fpi,excepted_endpoints,4230
peregrine_fpi,exceptions,31
peregrine_fpi,hold_slack_ns,0.011474
peregrine_fpi,max_delays_ns,24.2234
peregrine_fpi,period_ns,0.887784
peregrine_fpi,power_mw,121.084
peregrine_fpi,setup_slack_ns,0.046943
peregrine_fpi,synth_cells,13144
peregrine_fpi,timed_endpoints,12887
peregrine_fpi,wire_length_um,377808
peregrine_fpi_1228,bench_dac_samples_per_cycle,8
peregrine_fpi_1228,bench_max_read_to_dac_cycles,17
peregrine_fpi_1228,bench_workload_end_ns,13585.2
peregrine_fpi_1228,bench_workload_start_ns,6548.6
peregrine_fpi_1228,cell_area_um2,2548.77
peregrine_fpi_1228,core_area_um2,85531.8
peregrine_fpi_1228,die_area_um2,86964.2
peregrine_fpi_1228,excepted_endpoints,2722
peregrine_fpi_1228,exceptions,31
peregrine_fpi_1228,hold_slack_ns,0.010856
peregrine_fpi_1228,max_delays_ns,24.0014
peregrine_fpi_1228,period_ns,0.813802
peregrine_fpi_1228,power_mw,126.854
peregrine_fpi_1228,setup_slack_ns,0.033692
peregrine_fpi_1228,synth_cells,13342
peregrine_fpi_1228,timed_endpoints,12917
peregrine_fpi_1228,wire_length_um,378096
peregrine_fpi_eco1,bench_dac_samples_per_cycle,8
peregrine_fpi_eco1,bench_max_read_to_dac_cycles,17
peregrine_fpi_eco1,bench_workload_end_ns,14425.2
peregrine_fpi_eco1,bench_workload_start_ns,6920.2
peregrine_fpi_eco1,cell_area_um2,2603.45
peregrine_fpi_eco1,core_area_um2,85531.8
peregrine_fpi_eco1,die_area_um2,86964.2
peregrine_fpi_eco1,excepted_endpoints,4230
peregrine_fpi_eco1,exceptions,31
peregrine_fpi_eco1,hold_slack_ns,0.0108
peregrine_fpi_eco1,max_delays_ns,24.2234
peregrine_fpi_eco1,period_ns,0.887784
peregrine_fpi_eco1,power_mw,120.771
peregrine_fpi_eco1,setup_slack_ns,0.024826
peregrine_fpi_eco1,synth_cells,13190
peregrine_fpi_eco1,timed_endpoints,12887
peregrine_fpi_eco1,wire_length_um,384182
peregrine_fpi_eco2,bench_dac_samples_per_cycle,8
peregrine_fpi_eco2,bench_max_read_to_dac_cycles,17
peregrine_fpi_eco2,bench_workload_end_ns,14425.2
peregrine_fpi_eco2,bench_workload_start_ns,6920.2
peregrine_fpi_eco2,cell_area_um2,2537.52
peregrine_fpi_eco2,core_area_um2,85531.8
peregrine_fpi_eco2,die_area_um2,86964.2
peregrine_fpi_eco2,excepted_endpoints,2722
peregrine_fpi_eco2,exceptions,31
peregrine_fpi_eco2,hold_slack_ns,0.013933
peregrine_fpi_eco2,max_delays_ns,24.2234
peregrine_fpi_eco2,period_ns,0.887784
peregrine_fpi_eco2,power_mw,120.774
peregrine_fpi_eco2,setup_slack_ns,0.022446
peregrine_fpi_eco2,synth_cells,13342
peregrine_fpi_eco2,timed_endpoints,12917
peregrine_fpi_eco2,wire_length_um,374890
