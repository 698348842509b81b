name,figure,value
meshwork_thf,bench_tile_cycles,128
meshwork_thf,bench_workload_end_ns,5284.1
meshwork_thf,bench_workload_start_ns,807.7
meshwork_thf,cell_area_um2,9545.91
meshwork_thf,core_area_um2,26001.2
meshwork_thf,die_area_um2,27443.3
meshwork_thf,excepted_endpoints,33927
meshwork_thf,exceptions,9
meshwork_thf,hold_slack_ns,0.00352
meshwork_thf,max_delays_ns,10.943
meshwork_thf,period_ns,0.943
meshwork_thf,power_mw,118.195
meshwork_thf,setup_slack_ns,0.009299
meshwork_thf,synth_cells,63155
meshwork_thf,timed_endpoints,58551
meshwork_thf,wire_length_um,596484
meshwork_thf_eco1,bench_tile_cycles,128
meshwork_thf_eco1,bench_workload_end_ns,5284.1
meshwork_thf_eco1,bench_workload_start_ns,807.7
meshwork_thf_eco1,cell_area_um2,9566.3
meshwork_thf_eco1,core_area_um2,26001.2
meshwork_thf_eco1,die_area_um2,27443.3
meshwork_thf_eco1,eco_instances,179
meshwork_thf_eco1,excepted_endpoints,34017
meshwork_thf_eco1,exceptions,9
meshwork_thf_eco1,hold_slack_ns,0.002975
meshwork_thf_eco1,max_delays_ns,10.943
meshwork_thf_eco1,period_ns,0.943
meshwork_thf_eco1,power_mw,118.281
meshwork_thf_eco1,setup_slack_ns,0.006941
meshwork_thf_eco1,synth_cells,63427
meshwork_thf_eco1,timed_endpoints,58701
meshwork_thf_eco1,wire_length_um,598397
meshwork_thf_eco2,bench_tile_cycles,128
meshwork_thf_eco2,bench_workload_end_ns,5284.1
meshwork_thf_eco2,bench_workload_start_ns,807.7
meshwork_thf_eco2,cell_area_um2,9580.84
meshwork_thf_eco2,core_area_um2,26001.2
meshwork_thf_eco2,die_area_um2,27443.3
meshwork_thf_eco2,eco_instances,140
meshwork_thf_eco2,excepted_endpoints,34071
meshwork_thf_eco2,exceptions,9
meshwork_thf_eco2,hold_slack_ns,0.003094
meshwork_thf_eco2,max_delays_ns,10.943
meshwork_thf_eco2,period_ns,0.943
meshwork_thf_eco2,power_mw,118.305
meshwork_thf_eco2,setup_slack_ns,0.008642
meshwork_thf_eco2,synth_cells,63935
meshwork_thf_eco2,timed_endpoints,58771
meshwork_thf_eco2,wire_length_um,599909
