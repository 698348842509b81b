name,figure,value
meshwork_thf,bench_tile_cycles,128
meshwork_thf,bench_workload_end_ns,5284.1
meshwork_thf,bench_workload_start_ns,807.7
meshwork_thf,cell_area_um2,9578.51
meshwork_thf,core_area_um2,26001.2
meshwork_thf,die_area_um2,27443.3
meshwork_thf,excepted_endpoints,33933
meshwork_thf,exceptions,9
meshwork_thf,hold_slack_ns,0.004159
meshwork_thf,max_delays_ns,10.943
meshwork_thf,period_ns,0.943
meshwork_thf,power_mw,118.159
meshwork_thf,setup_slack_ns,0.007702
meshwork_thf,synth_cells,63588
meshwork_thf,timed_endpoints,58561
meshwork_thf,wire_length_um,587773
meshwork_thf_eco1,bench_tile_cycles,128
meshwork_thf_eco1,bench_workload_end_ns,5284.1
meshwork_thf_eco1,bench_workload_start_ns,807.7
meshwork_thf_eco1,cell_area_um2,9597.24
meshwork_thf_eco1,core_area_um2,26001.2
meshwork_thf_eco1,die_area_um2,27443.3
meshwork_thf_eco1,eco_instances,163
meshwork_thf_eco1,excepted_endpoints,34023
meshwork_thf_eco1,exceptions,9
meshwork_thf_eco1,hold_slack_ns,0.004205
meshwork_thf_eco1,max_delays_ns,10.943
meshwork_thf_eco1,period_ns,0.943
meshwork_thf_eco1,power_mw,118.251
meshwork_thf_eco1,setup_slack_ns,0.008964
meshwork_thf_eco1,synth_cells,63968
meshwork_thf_eco1,timed_endpoints,58711
meshwork_thf_eco1,wire_length_um,590085
meshwork_thf_eco2,bench_tile_cycles,128
meshwork_thf_eco2,bench_workload_end_ns,5284.1
meshwork_thf_eco2,bench_workload_start_ns,807.7
meshwork_thf_eco2,cell_area_um2,9611.84
meshwork_thf_eco2,core_area_um2,26001.2
meshwork_thf_eco2,die_area_um2,27443.3
meshwork_thf_eco2,eco_instances,127
meshwork_thf_eco2,excepted_endpoints,34077
meshwork_thf_eco2,exceptions,9
meshwork_thf_eco2,hold_slack_ns,0.00422
meshwork_thf_eco2,max_delays_ns,10.943
meshwork_thf_eco2,period_ns,0.943
meshwork_thf_eco2,power_mw,118.276
meshwork_thf_eco2,setup_slack_ns,0.006551
meshwork_thf_eco2,synth_cells,63564
meshwork_thf_eco2,timed_endpoints,58781
meshwork_thf_eco2,wire_length_um,591541
