name,figure,value
lut_slice,bench_cycles,70894
lut_slice,bench_latency_cycles,12
lut_slice,bench_mpixel_per_s,149.37
lut_slice,bench_workload_end_ns,472036
lut_slice,bench_workload_start_ns,669.9
lut_slice,cell_area_um2,435501
lut_slice,core_area_um2,1.48697e+06
lut_slice,die_area_um2,1.50121e+06
lut_slice,excepted_endpoints,5198
lut_slice,exceptions,8
lut_slice,hold_slack_ns,0.067267
lut_slice,max_delays_ns,23.333
lut_slice,period_ns,6.666
lut_slice,power_mw,17.3329
lut_slice,setup_slack_ns,0.214796
lut_slice,synth_cells,25024
lut_slice,timed_endpoints,16537
lut_slice,wire_length_um,1.52157e+06
