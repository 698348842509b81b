name,figure,value
meshwork_thf,bench_tile_cycles,128
meshwork_thf,bench_workload_end_ns,5284.1
meshwork_thf,bench_workload_start_ns,807.7
meshwork_thf,cell_area_um2,9566.35
meshwork_thf,core_area_um2,26001.2
meshwork_thf,die_area_um2,27443.3
meshwork_thf,excepted_endpoints,33933
meshwork_thf,exceptions,9
meshwork_thf,hold_slack_ns,0.002934
meshwork_thf,max_delays_ns,10.943
meshwork_thf,period_ns,0.943
meshwork_thf,power_mw,118.147
meshwork_thf,setup_slack_ns,0.01206
meshwork_thf,synth_cells,63588
meshwork_thf,timed_endpoints,58561
meshwork_thf,wire_length_um,586130
