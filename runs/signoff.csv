name,figure,value
dir_slice,bench_cycles,5718
dir_slice,bench_cycles_per_line,1.942
dir_slice,bench_cycles_per_request,1.937
dir_slice,bench_fill_latency_cycles,3
dir_slice,bench_request_latency_cycles,5
dir_slice,cell_area_um2,12681.5
dir_slice,core_area_um2,36980.1
dir_slice,die_area_um2,37832.5
dir_slice,excepted_endpoints,180
dir_slice,exceptions,14
dir_slice,hold_slack_ns,0.004088
dir_slice,max_delays_ns,1.25
dir_slice,period_ns,1.25
dir_slice,power_mw,83.8473
dir_slice,setup_slack_ns,0.074362
dir_slice,synth_cells,70965
dir_slice,timed_endpoints,69698
dir_slice,wire_length_um,882941
dir_slice_850,bench_cycles,5729
dir_slice_850,bench_cycles_per_line,1.923
dir_slice_850,bench_cycles_per_request,1.92
dir_slice_850,bench_fill_latency_cycles,3
dir_slice_850,bench_request_latency_cycles,5
dir_slice_850,cell_area_um2,12681.5
dir_slice_850,core_area_um2,36980.1
dir_slice_850,die_area_um2,37832.5
dir_slice_850,excepted_endpoints,180
dir_slice_850,exceptions,14
dir_slice_850,hold_slack_ns,0.004088
dir_slice_850,max_delays_ns,1.176
dir_slice_850,period_ns,1.176
dir_slice_850,power_mw,87.585
dir_slice_850,setup_slack_ns,0.000362
dir_slice_850,synth_cells,70965
dir_slice_850,timed_endpoints,69698
dir_slice_850,wire_length_um,882941
dir_slice_spec,bench_cycles,5790
dir_slice_spec,bench_cycles_per_line,1.94
dir_slice_spec,bench_cycles_per_request,1.931
dir_slice_spec,bench_fill_latency_cycles,3
dir_slice_spec,bench_request_latency_cycles,6
dir_slice_spec,cell_area_um2,14334.2
dir_slice_spec,core_area_um2,36980.1
dir_slice_spec,die_area_um2,37832.5
dir_slice_spec,excepted_endpoints,180
dir_slice_spec,exceptions,14
dir_slice_spec,hold_slack_ns,0.009102
dir_slice_spec,max_delays_ns,1.25
dir_slice_spec,period_ns,1.25
dir_slice_spec,power_mw,85.701
dir_slice_spec,setup_slack_ns,0.006827
dir_slice_spec,synth_cells,81837
dir_slice_spec,timed_endpoints,77158
dir_slice_spec,wire_length_um,954948
