name,figure,value
ivf_slice,bench_rate_bar,665
ivf_slice,bench_result_latency_cycles,21
ivf_slice,bench_vectors_per_kilocycle,666.4
ivf_slice,bench_window_end_ns,17318
ivf_slice,bench_window_start_ns,6458
ivf_slice,cell_area_um2,21808.1
ivf_slice,core_area_um2,71155.1
ivf_slice,die_area_um2,75932.6
ivf_slice,excepted_endpoints,128
ivf_slice,exceptions,15
ivf_slice,hold_slack_ns,0.000267
ivf_slice,max_delays_ns,1
ivf_slice,period_ns,1
ivf_slice,power_mw,120.297
ivf_slice,setup_slack_ns,0.000952
ivf_slice,synth_cells,131032
ivf_slice,timed_endpoints,110776
ivf_slice,wire_length_um,1.14911e+06
ivf_slice_eco,bench_rate_bar,665
ivf_slice_eco,bench_result_latency_cycles,21
ivf_slice_eco,bench_vectors_per_kilocycle,666.4
ivf_slice_eco,bench_window_end_ns,17318
ivf_slice_eco,bench_window_start_ns,6458
ivf_slice_eco,cell_area_um2,21913.7
ivf_slice_eco,core_area_um2,71155.1
ivf_slice_eco,die_area_um2,75932.6
ivf_slice_eco,excepted_endpoints,208
ivf_slice_eco,exceptions,15
ivf_slice_eco,hold_slack_ns,0.001182
ivf_slice_eco,max_delays_ns,1
ivf_slice_eco,period_ns,1
ivf_slice_eco,power_mw,120.415
ivf_slice_eco,setup_slack_ns,0.005369
ivf_slice_eco,synth_cells,130634
ivf_slice_eco,timed_endpoints,111104
ivf_slice_eco,wire_length_um,1.15963e+06
