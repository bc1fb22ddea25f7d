name,figure,value
fpi_lane,bench_dac_samples_per_cycle,8
fpi_lane,bench_max_read_to_dac_cycles,17
fpi_lane,bench_workload_end_ns,14425.2
fpi_lane,bench_workload_start_ns,6920.2
fpi_lane,cell_area_um2,2683.89
fpi_lane,core_area_um2,4574.84
fpi_lane,die_area_um2,4899.1
fpi_lane,excepted_endpoints,0
fpi_lane,exceptions,1
fpi_lane,hold_slack_ns,-0.088309
fpi_lane,period_ns,0.887784
fpi_lane,power_mw,6.92438
fpi_lane,setup_slack_ns,-0.003452
fpi_lane,synth_cells,19475
fpi_lane,timed_endpoints,8466
fpi_lane,wire_length_um,107291
