name,figure,value
csched,bench_beats_per_full_wave,8
csched,bench_cycles,7994
csched,bench_launch_lanes_per_cycle,4
csched,bench_random_lanes_per_cycle,2.6362
csched,bench_random_mean_wave_size,21.8755
csched,bench_random_records_per_cycle,2.583
csched,bench_skew_id_records_per_cycle,1.1669
csched,bench_skew_slice_records_per_cycle,1.0893
csched,bench_starved_wave_latency_cycles,239
csched,bench_storage_full_records_held,2182
csched,bench_suspend_records_per_cycle,4
csched,bench_workload_window_end_ns,7340
csched,bench_workload_window_start_ns,3813.18
csched,cell_area_um2,4348.88
csched,core_area_um2,71217.1
csched,die_area_um2,71407.5
csched,excepted_endpoints,1180
csched,exceptions,11
csched,hold_slack_ns,0.011275
csched,max_delays_ns,21.176
csched,period_ns,1.176
csched,power_mw,242.377
csched,setup_slack_ns,0.031095
csched,synth_cells,12193
csched,timed_endpoints,49973
csched,wire_length_um,988631
csched_1ghz,bench_beats_per_full_wave,8
csched_1ghz,bench_cycles,8324
csched_1ghz,bench_launch_lanes_per_cycle,4
csched_1ghz,bench_random_lanes_per_cycle,2.6547
csched_1ghz,bench_random_mean_wave_size,22.2405
csched_1ghz,bench_random_records_per_cycle,2.6182
csched_1ghz,bench_skew_id_records_per_cycle,1.1703
csched_1ghz,bench_skew_slice_records_per_cycle,1.0272
csched_1ghz,bench_starved_wave_latency_cycles,241
csched_1ghz,bench_storage_full_records_held,2174
csched_1ghz,bench_suspend_records_per_cycle,4
csched_1ghz,bench_workload_window_end_ns,6527.42
csched_1ghz,bench_workload_window_start_ns,3534.42
csched_1ghz,cell_area_um2,5377.29
csched_1ghz,core_area_um2,71217.1
csched_1ghz,die_area_um2,71407.5
csched_1ghz,excepted_endpoints,1180
csched_1ghz,exceptions,11
csched_1ghz,hold_slack_ns,0.005703
csched_1ghz,max_delays_ns,21
csched_1ghz,period_ns,1
csched_1ghz,power_mw,291.623
csched_1ghz,setup_slack_ns,0.025418
csched_1ghz,synth_cells,13546
csched_1ghz,timed_endpoints,66639
csched_1ghz,wire_length_um,1.03876e+06
csched_eco1,bench_beats_per_full_wave,8
csched_eco1,bench_cycles,7994
csched_eco1,bench_launch_lanes_per_cycle,4
csched_eco1,bench_random_lanes_per_cycle,2.6362
csched_eco1,bench_random_mean_wave_size,21.8755
csched_eco1,bench_random_records_per_cycle,2.583
csched_eco1,bench_skew_id_records_per_cycle,1.1669
csched_eco1,bench_skew_slice_records_per_cycle,1.0893
csched_eco1,bench_starved_wave_latency_cycles,239
csched_eco1,bench_storage_full_records_held,2182
csched_eco1,bench_suspend_records_per_cycle,4
csched_eco1,bench_workload_window_end_ns,7340
csched_eco1,bench_workload_window_start_ns,3813.18
csched_eco1,cell_area_um2,4355.06
csched_eco1,core_area_um2,71217.1
csched_eco1,die_area_um2,71407.5
csched_eco1,excepted_endpoints,1180
csched_eco1,exceptions,11
csched_eco1,hold_slack_ns,0.011275
csched_eco1,max_delays_ns,21.176
csched_eco1,period_ns,1.176
csched_eco1,power_mw,242.397
csched_eco1,setup_slack_ns,0.031156
csched_eco1,synth_cells,12032
csched_eco1,timed_endpoints,49949
csched_eco1,wire_length_um,988711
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
csched_slice,cell_area_um2,2020.95
csched_slice,core_area_um2,10385.6
csched_slice,die_area_um2,10608.4
csched_slice,excepted_endpoints,0
csched_slice,exceptions,5
csched_slice,hold_slack_ns,0.006786
csched_slice,period_ns,1.176
csched_slice,power_mw,31.7373
csched_slice,setup_slack_ns,0.035
csched_slice,synth_cells,11947
csched_slice,timed_endpoints,24311
csched_slice,wire_length_um,89777.5
csched_slice_1ghz,bench_beats_per_full_wave,8
csched_slice_1ghz,bench_cycles,8324
csched_slice_1ghz,bench_launch_lanes_per_cycle,4
csched_slice_1ghz,bench_random_lanes_per_cycle,2.6547
csched_slice_1ghz,bench_random_mean_wave_size,22.2405
csched_slice_1ghz,bench_random_records_per_cycle,2.6182
csched_slice_1ghz,bench_skew_id_records_per_cycle,1.1703
csched_slice_1ghz,bench_skew_slice_records_per_cycle,1.0272
csched_slice_1ghz,bench_starved_wave_latency_cycles,241
csched_slice_1ghz,bench_storage_full_records_held,2174
csched_slice_1ghz,bench_suspend_records_per_cycle,4
csched_slice_1ghz,bench_workload_window_end_ns,6527.42
csched_slice_1ghz,bench_workload_window_start_ns,3534.42
csched_slice_1ghz,cell_area_um2,2255.53
csched_slice_1ghz,core_area_um2,10777.5
csched_slice_1ghz,die_area_um2,11005
csched_slice_1ghz,excepted_endpoints,0
csched_slice_1ghz,exceptions,5
csched_slice_1ghz,hold_slack_ns,0.009602
csched_slice_1ghz,period_ns,1
csched_slice_1ghz,power_mw,37.9153
csched_slice_1ghz,setup_slack_ns,0.033699
csched_slice_1ghz,synth_cells,13767
csched_slice_1ghz,timed_endpoints,26107
csched_slice_1ghz,wire_length_um,99656.3
csched_slice_eco1,bench_beats_per_full_wave,8
csched_slice_eco1,bench_cycles,7994
csched_slice_eco1,bench_launch_lanes_per_cycle,4
csched_slice_eco1,bench_random_lanes_per_cycle,2.6362
csched_slice_eco1,bench_random_mean_wave_size,21.8755
csched_slice_eco1,bench_random_records_per_cycle,2.583
csched_slice_eco1,bench_skew_id_records_per_cycle,1.1669
csched_slice_eco1,bench_skew_slice_records_per_cycle,1.0893
csched_slice_eco1,bench_starved_wave_latency_cycles,239
csched_slice_eco1,bench_storage_full_records_held,2182
csched_slice_eco1,bench_suspend_records_per_cycle,4
csched_slice_eco1,bench_workload_window_end_ns,7340
csched_slice_eco1,bench_workload_window_start_ns,3813.18
csched_slice_eco1,cell_area_um2,2022.29
csched_slice_eco1,core_area_um2,10385.6
csched_slice_eco1,die_area_um2,10608.4
csched_slice_eco1,excepted_endpoints,0
csched_slice_eco1,exceptions,5
csched_slice_eco1,hold_slack_ns,0.006924
csched_slice_eco1,period_ns,1.176
csched_slice_eco1,power_mw,31.7423
csched_slice_eco1,setup_slack_ns,0.034582
csched_slice_eco1,synth_cells,12182
csched_slice_eco1,timed_endpoints,24311
csched_slice_eco1,wire_length_um,90078.5
csched_slice_v13,bench_beats_per_full_wave,8
csched_slice_v13,bench_cycles,7994
csched_slice_v13,bench_launch_lanes_per_cycle,4
csched_slice_v13,bench_random_lanes_per_cycle,2.6327
csched_slice_v13,bench_random_mean_wave_size,21.8566
csched_slice_v13,bench_random_records_per_cycle,2.5827
csched_slice_v13,bench_skew_id_records_per_cycle,1.1662
csched_slice_v13,bench_skew_slice_records_per_cycle,1.087
csched_slice_v13,bench_starved_wave_latency_cycles,239
csched_slice_v13,bench_storage_full_records_held,2182
csched_slice_v13,bench_suspend_records_per_cycle,4
csched_slice_v13,bench_workload_window_end_ns,7340
csched_slice_v13,bench_workload_window_start_ns,3813.18
csched_slice_v13,cell_area_um2,2137.11
csched_slice_v13,core_area_um2,10385.6
csched_slice_v13,die_area_um2,10608.4
csched_slice_v13,excepted_endpoints,0
csched_slice_v13,exceptions,5
csched_slice_v13,hold_slack_ns,0.010515
csched_slice_v13,period_ns,1.176
csched_slice_v13,power_mw,31.9443
csched_slice_v13,setup_slack_ns,0.040123
csched_slice_v13,synth_cells,12977
csched_slice_v13,timed_endpoints,24878
csched_slice_v13,wire_length_um,95016.7
csched_v12,bench_beats_per_full_wave,8
csched_v12,bench_cycles,7994
csched_v12,bench_launch_lanes_per_cycle,4
csched_v12,bench_random_lanes_per_cycle,2.6362
csched_v12,bench_random_mean_wave_size,21.8755
csched_v12,bench_random_records_per_cycle,2.583
csched_v12,bench_skew_id_records_per_cycle,1.1669
csched_v12,bench_skew_slice_records_per_cycle,1.0893
csched_v12,bench_starved_wave_latency_cycles,239
csched_v12,bench_storage_full_records_held,2182
csched_v12,bench_suspend_records_per_cycle,4
csched_v12,bench_workload_window_end_ns,7340
csched_v12,bench_workload_window_start_ns,3813.18
csched_v12,cell_area_um2,3993.36
csched_v12,core_area_um2,71217.1
csched_v12,die_area_um2,71407.5
csched_v12,excepted_endpoints,1180
csched_v12,exceptions,11
csched_v12,hold_slack_ns,0.010272
csched_v12,max_delays_ns,21.176
csched_v12,period_ns,1.176
csched_v12,power_mw,240.818
csched_v12,setup_slack_ns,0.0371
csched_v12,synth_cells,12032
csched_v12,timed_endpoints,49949
csched_v12,wire_length_um,980081
csched_v13,bench_beats_per_full_wave,8
csched_v13,bench_cycles,7994
csched_v13,bench_launch_lanes_per_cycle,4
csched_v13,bench_random_lanes_per_cycle,2.6327
csched_v13,bench_random_mean_wave_size,21.8566
csched_v13,bench_random_records_per_cycle,2.5827
csched_v13,bench_skew_id_records_per_cycle,1.1662
csched_v13,bench_skew_slice_records_per_cycle,1.087
csched_v13,bench_starved_wave_latency_cycles,239
csched_v13,bench_storage_full_records_held,2182
csched_v13,bench_suspend_records_per_cycle,4
csched_v13,bench_workload_window_end_ns,7340
csched_v13,bench_workload_window_start_ns,3813.18
csched_v13,cell_area_um2,4029.63
csched_v13,core_area_um2,71217.1
csched_v13,die_area_um2,71407.5
csched_v13,excepted_endpoints,1204
csched_v13,exceptions,11
csched_v13,hold_slack_ns,0.016017
csched_v13,max_delays_ns,21.176
csched_v13,period_ns,1.176
csched_v13,power_mw,242.199
csched_v13,setup_slack_ns,0.038945
csched_v13,synth_cells,12089
csched_v13,timed_endpoints,49974
csched_v13,wire_length_um,990310
