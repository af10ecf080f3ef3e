name,figure,value
maize_mre,bench_frame_cycles,259
maize_mre,bench_idle_end_ns,65918
maize_mre,bench_idle_start_ns,61918
maize_mre,bench_large_bytes_per_us,3277
maize_mre,bench_workload_end_ns,60634
maize_mre,bench_workload_start_ns,1798
maize_mre,cell_area_um2,10922.7
maize_mre,core_area_um2,52461.3
maize_mre,die_area_um2,53459.6
maize_mre,excepted_endpoints,646
maize_mre,exceptions,26
maize_mre,hold_slack_ns,0.006346
maize_mre,max_delays_ns,15.1765
maize_mre,period_ns,0.941176
maize_mre,power_mw,44.6677
maize_mre,setup_slack_ns,0.064606
maize_mre,synth_cells,50187
maize_mre,timed_endpoints,67446
maize_mre,wire_length_um,684089
maize_mre_compact,bench_frame_cycles,259
maize_mre_compact,bench_idle_end_ns,65918
maize_mre_compact,bench_idle_start_ns,61918
maize_mre_compact,bench_large_bytes_per_us,3277
maize_mre_compact,bench_workload_end_ns,60634
maize_mre_compact,bench_workload_start_ns,1798
maize_mre_compact,cell_area_um2,10836.3
maize_mre_compact,core_area_um2,43065.5
maize_mre_compact,die_area_um2,43970.4
maize_mre_compact,excepted_endpoints,646
maize_mre_compact,exceptions,26
maize_mre_compact,hold_slack_ns,0.006049
maize_mre_compact,max_delays_ns,15.1765
maize_mre_compact,period_ns,0.941176
maize_mre_compact,power_mw,44.6665
maize_mre_compact,setup_slack_ns,0.064093
maize_mre_compact,synth_cells,50141
maize_mre_compact,timed_endpoints,67446
maize_mre_compact,wire_length_um,677485
maize_mre_eco1,bench_frame_cycles,259
maize_mre_eco1,bench_idle_end_ns,65918
maize_mre_eco1,bench_idle_start_ns,61918
maize_mre_eco1,bench_large_bytes_per_us,3277
maize_mre_eco1,bench_workload_end_ns,60634
maize_mre_eco1,bench_workload_start_ns,1798
maize_mre_eco1,cell_area_um2,10432.2
maize_mre_eco1,core_area_um2,52461.3
maize_mre_eco1,die_area_um2,53459.6
maize_mre_eco1,excepted_endpoints,646
maize_mre_eco1,exceptions,26
maize_mre_eco1,hold_slack_ns,0.006233
maize_mre_eco1,max_delays_ns,15.1765
maize_mre_eco1,period_ns,0.941176
maize_mre_eco1,power_mw,44.6114
maize_mre_eco1,setup_slack_ns,0.064319
maize_mre_eco1,synth_cells,50331
maize_mre_eco1,timed_endpoints,67438
maize_mre_eco1,wire_length_um,692432
maize_mre_eco2,bench_frame_cycles,259
maize_mre_eco2,bench_idle_end_ns,65918
maize_mre_eco2,bench_idle_start_ns,61918
maize_mre_eco2,bench_large_bytes_per_us,3277
maize_mre_eco2,bench_workload_end_ns,60634
maize_mre_eco2,bench_workload_start_ns,1798
maize_mre_eco2,cell_area_um2,10916.7
maize_mre_eco2,core_area_um2,52461.3
maize_mre_eco2,die_area_um2,53459.6
maize_mre_eco2,excepted_endpoints,646
maize_mre_eco2,exceptions,26
maize_mre_eco2,hold_slack_ns,0.006171
maize_mre_eco2,max_delays_ns,15.1765
maize_mre_eco2,period_ns,0.941176
maize_mre_eco2,power_mw,44.6285
maize_mre_eco2,setup_slack_ns,0.064189
maize_mre_eco2,synth_cells,50331
maize_mre_eco2,timed_endpoints,67438
maize_mre_eco2,wire_length_um,695119
maize_mre_eco3,bench_frame_cycles,259
maize_mre_eco3,bench_idle_end_ns,65918
maize_mre_eco3,bench_idle_start_ns,61918
maize_mre_eco3,bench_large_bytes_per_us,3277
maize_mre_eco3,bench_workload_end_ns,60634
maize_mre_eco3,bench_workload_start_ns,1798
maize_mre_eco3,cell_area_um2,10916.7
maize_mre_eco3,core_area_um2,52461.3
maize_mre_eco3,die_area_um2,53459.6
maize_mre_eco3,excepted_endpoints,646
maize_mre_eco3,exceptions,26
maize_mre_eco3,hold_slack_ns,0.006171
maize_mre_eco3,max_delays_ns,15.1765
maize_mre_eco3,period_ns,0.941176
maize_mre_eco3,power_mw,44.6285
maize_mre_eco3,setup_slack_ns,0.06419
maize_mre_eco3,synth_cells,50141
maize_mre_eco3,timed_endpoints,67446
maize_mre_eco3,wire_length_um,695363
maize_mre_eco4,bench_frame_cycles,259
maize_mre_eco4,bench_idle_end_ns,65918
maize_mre_eco4,bench_idle_start_ns,61918
maize_mre_eco4,bench_large_bytes_per_us,3277
maize_mre_eco4,bench_workload_end_ns,60634
maize_mre_eco4,bench_workload_start_ns,1798
maize_mre_eco4,cell_area_um2,10916.7
maize_mre_eco4,core_area_um2,52461.3
maize_mre_eco4,die_area_um2,53459.6
maize_mre_eco4,excepted_endpoints,646
maize_mre_eco4,exceptions,26
maize_mre_eco4,hold_slack_ns,0.006171
maize_mre_eco4,max_delays_ns,15.1765
maize_mre_eco4,period_ns,0.941176
maize_mre_eco4,power_mw,44.6284
maize_mre_eco4,setup_slack_ns,0.06419
maize_mre_eco4,synth_cells,50606
maize_mre_eco4,timed_endpoints,67446
maize_mre_eco4,wire_length_um,695558
