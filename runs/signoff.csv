name,figure,value
maize_mre,bench_frame_cycles,259
maize_mre,bench_idle_end_ns,65918
maize_mre,bench_idle_start_ns,61918
maize_mre,bench_large_bytes_per_us,3277
maize_mre,bench_workload_end_ns,60634
maize_mre,bench_workload_start_ns,1798
maize_mre,cell_area_um2,10411.9
maize_mre,core_area_um2,52461.3
maize_mre,die_area_um2,53459.6
maize_mre,excepted_endpoints,646
maize_mre,exceptions,26
maize_mre,hold_slack_ns,0.006235
maize_mre,max_delays_ns,15.1765
maize_mre,period_ns,0.941176
maize_mre,power_mw,44.9062
maize_mre,setup_slack_ns,0.064708
maize_mre,synth_cells,49943
maize_mre,timed_endpoints,67366
maize_mre,wire_length_um,691015
