name,figure,value
lut_slice,bench_cycles,70810
lut_slice,cell_area_um2,434454
lut_slice,core_area_um2,1.47784e+06
lut_slice,die_area_um2,1.49219e+06
lut_slice,excepted_endpoints,5198
lut_slice,exceptions,8
lut_slice,hold_slack_ns,0.118449
lut_slice,max_delays_ns,23.333
lut_slice,period_ns,6.666
lut_slice,power_mw,15.7423
lut_slice,setup_slack_ns,0.430157
lut_slice,synth_cells,25484
lut_slice,timed_endpoints,16539
lut_slice,wire_length_um,1.45508e+06
lut_slice_160,bench_cycles,70810
lut_slice_160,cell_area_um2,434454
lut_slice_160,core_area_um2,1.47784e+06
lut_slice_160,die_area_um2,1.49219e+06
lut_slice_160,excepted_endpoints,5198
lut_slice_160,exceptions,8
lut_slice_160,hold_slack_ns,0.118449
lut_slice_160,max_delays_ns,23.125
lut_slice_160,period_ns,6.25
lut_slice_160,power_mw,16.7896
lut_slice_160,setup_slack_ns,0.222157
lut_slice_160,synth_cells,25484
lut_slice_160,timed_endpoints,16539
lut_slice_160,wire_length_um,1.45508e+06
olivenite_lut,bench_cycles,70894
olivenite_lut,bench_latency_cycles,12
olivenite_lut,bench_mpixel_per_s,149.37
olivenite_lut,bench_workload_end_ns,472036
olivenite_lut,bench_workload_start_ns,669.9
olivenite_lut,cell_area_um2,164415
olivenite_lut,core_area_um2,6.82626e+06
olivenite_lut,die_area_um2,6.94198e+06
olivenite_lut,excepted_endpoints,338
olivenite_lut,exceptions,14
olivenite_lut,hold_slack_ns,0.138824
olivenite_lut,latency_spread_cycles,0
olivenite_lut,max_delays_ns,6.666
olivenite_lut,period_ns,6.666
olivenite_lut,power_mw,79.9131
olivenite_lut,setup_slack_ns,0.750403
olivenite_lut,synth_cells,4628
olivenite_lut,timed_endpoints,8365
olivenite_lut,wire_length_um,1.02696e+06
olivenite_lut_160,bench_cycles,70894
olivenite_lut_160,bench_latency_cycles,12
olivenite_lut_160,bench_mpixel_per_s,159.32
olivenite_lut_160,bench_workload_end_ns,442578
olivenite_lut_160,bench_workload_start_ns,628.1
olivenite_lut_160,cell_area_um2,164415
olivenite_lut_160,core_area_um2,6.82626e+06
olivenite_lut_160,die_area_um2,6.94198e+06
olivenite_lut_160,excepted_endpoints,338
olivenite_lut_160,exceptions,14
olivenite_lut_160,hold_slack_ns,0.138824
olivenite_lut_160,latency_spread_cycles,0
olivenite_lut_160,max_delays_ns,6.25
olivenite_lut_160,period_ns,6.25
olivenite_lut_160,power_mw,85.2217
olivenite_lut_160,setup_slack_ns,0.334403
olivenite_lut_160,synth_cells,4628
olivenite_lut_160,timed_endpoints,8365
olivenite_lut_160,wire_length_um,1.02696e+06
olivenite_lut_eco,bench_cycles,70894
olivenite_lut_eco,bench_latency_cycles,12
olivenite_lut_eco,bench_mpixel_per_s,149.37
olivenite_lut_eco,bench_workload_end_ns,472036
olivenite_lut_eco,bench_workload_start_ns,669.9
olivenite_lut_eco,cell_area_um2,166894
olivenite_lut_eco,core_area_um2,6.82626e+06
olivenite_lut_eco,die_area_um2,6.94198e+06
olivenite_lut_eco,excepted_endpoints,332
olivenite_lut_eco,exceptions,14
olivenite_lut_eco,hold_slack_ns,0.181881
olivenite_lut_eco,latency_spread_cycles,0
olivenite_lut_eco,max_delays_ns,6.666
olivenite_lut_eco,period_ns,6.666
olivenite_lut_eco,power_mw,96.8961
olivenite_lut_eco,setup_slack_ns,0.51196
olivenite_lut_eco,synth_cells,4502
olivenite_lut_eco,timed_endpoints,8724
olivenite_lut_eco,wire_length_um,1.03246e+06
