name,figure,value
csched_slice,bench_beats_per_full_wave,8
csched_slice,bench_cycles,7994
csched_slice,bench_launch_lanes_per_cycle,4
csched_slice,bench_random_lanes_per_cycle,2.6362
csched_slice,bench_random_mean_wave_size,21.8755
csched_slice,bench_random_records_per_cycle,2.583
csched_slice,bench_skew_id_records_per_cycle,1.1669
csched_slice,bench_skew_slice_records_per_cycle,1.0893
csched_slice,bench_starved_wave_latency_cycles,239
csched_slice,bench_storage_full_records_held,2184
csched_slice,bench_suspend_records_per_cycle,4
csched_slice,bench_workload_window_end_ns,7340
csched_slice,bench_workload_window_start_ns,3813.18
csched_slice,cell_area_um2,1989.06
csched_slice,core_area_um2,10189.7
csched_slice,die_area_um2,10410.1
csched_slice,excepted_endpoints,0
csched_slice,exceptions,5
csched_slice,hold_slack_ns,0.010934
csched_slice,period_ns,1.176
csched_slice,power_mw,30.532
csched_slice,setup_slack_ns,0.071279
csched_slice,synth_cells,11852
csched_slice,timed_endpoints,24163
csched_slice,wire_length_um,82231.6
