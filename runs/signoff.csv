name,figure,value
yuv_sampler,bench_probe_interval_cycles,6
yuv_sampler,bench_probe_latency_cycles,19
yuv_sampler,cell_area_um2,3694.44
yuv_sampler,core_area_um2,11064.9
yuv_sampler,die_area_um2,12017.7
yuv_sampler,excepted_endpoints,0
yuv_sampler,exceptions,2
yuv_sampler,hold_slack_ns,0.007931
yuv_sampler,period_ns,0.8889
yuv_sampler,power_mw,69.0198
yuv_sampler,setup_slack_ns,0.039852
yuv_sampler,synth_cells,19481
yuv_sampler,timed_endpoints,19284
yuv_sampler,wire_length_um,201682
yuv_sampler-1.1,bench_id_revision,257
yuv_sampler-1.1,bench_probe_interval_cycles,6
yuv_sampler-1.1,bench_probe_latency_cycles,19
yuv_sampler-1.1,cell_area_um2,3738.57
yuv_sampler-1.1,core_area_um2,11064.9
yuv_sampler-1.1,die_area_um2,12017.7
yuv_sampler-1.1,excepted_endpoints,0
yuv_sampler-1.1,exceptions,2
yuv_sampler-1.1,hold_slack_ns,0.007923
yuv_sampler-1.1,period_ns,0.8889
yuv_sampler-1.1,power_mw,68.9878
yuv_sampler-1.1,setup_slack_ns,0.039867
yuv_sampler-1.1,synth_cells,19638
yuv_sampler-1.1,timed_endpoints,19296
yuv_sampler-1.1,wire_length_um,202385
yuv_sampler-1.2,bench_id_revision,258
yuv_sampler-1.2,bench_probe_interval_cycles,6
yuv_sampler-1.2,bench_probe_latency_cycles,19
yuv_sampler-1.2,bench_status_fill_idle_edges,3
yuv_sampler-1.2,bench_status_idle_edges,2
yuv_sampler-1.2,cell_area_um2,3738.57
yuv_sampler-1.2,core_area_um2,11064.9
yuv_sampler-1.2,die_area_um2,12017.7
yuv_sampler-1.2,excepted_endpoints,0
yuv_sampler-1.2,exceptions,2
yuv_sampler-1.2,hold_slack_ns,0.007923
yuv_sampler-1.2,period_ns,0.8889
yuv_sampler-1.2,power_mw,68.8333
yuv_sampler-1.2,setup_slack_ns,0.039864
yuv_sampler-1.2,synth_cells,19570
yuv_sampler-1.2,timed_endpoints,19296
yuv_sampler-1.2,wire_length_um,202772
yuv_sampler-1.3,bench_id_revision,258
yuv_sampler-1.3,bench_probe_interval_cycles,6
yuv_sampler-1.3,bench_probe_latency_cycles,19
yuv_sampler-1.3,bench_status_fill_idle_edges,3
yuv_sampler-1.3,bench_status_idle_edges,2
yuv_sampler-1.3,cell_area_um2,3660.92
yuv_sampler-1.3,core_area_um2,11064.9
yuv_sampler-1.3,die_area_um2,12017.7
yuv_sampler-1.3,excepted_endpoints,0
yuv_sampler-1.3,exceptions,2
yuv_sampler-1.3,hold_slack_ns,0.010242
yuv_sampler-1.3,period_ns,0.8889
yuv_sampler-1.3,power_mw,68.2856
yuv_sampler-1.3,setup_slack_ns,0.015932
yuv_sampler-1.3,synth_cells,19570
yuv_sampler-1.3,timed_endpoints,19296
yuv_sampler-1.3,wire_length_um,205246
yuv_sampler-1.4,bench_id_revision,258
yuv_sampler-1.4,bench_probe_interval_cycles,6
yuv_sampler-1.4,bench_probe_latency_cycles,19
yuv_sampler-1.4,bench_status_fill_idle_edges,3
yuv_sampler-1.4,bench_status_idle_edges,2
yuv_sampler-1.4,cell_area_um2,3660.92
yuv_sampler-1.4,core_area_um2,11064.9
yuv_sampler-1.4,die_area_um2,12017.7
yuv_sampler-1.4,excepted_endpoints,0
yuv_sampler-1.4,exceptions,2
yuv_sampler-1.4,hold_slack_ns,0.010241
yuv_sampler-1.4,period_ns,0.8889
yuv_sampler-1.4,power_mw,68.2856
yuv_sampler-1.4,setup_slack_ns,0.015932
yuv_sampler-1.4,synth_cells,19570
yuv_sampler-1.4,timed_endpoints,19296
yuv_sampler-1.4,wire_length_um,205246
yuv_sampler-1.5,bench_id_revision,258
yuv_sampler-1.5,bench_probe_interval_cycles,6
yuv_sampler-1.5,bench_probe_latency_cycles,19
yuv_sampler-1.5,bench_status_fill_idle_edges,3
yuv_sampler-1.5,bench_status_idle_edges,2
yuv_sampler-1.5,cell_area_um2,3660.92
yuv_sampler-1.5,core_area_um2,11064.9
yuv_sampler-1.5,die_area_um2,12017.7
yuv_sampler-1.5,excepted_endpoints,0
yuv_sampler-1.5,exceptions,2
yuv_sampler-1.5,hold_slack_ns,0.010241
yuv_sampler-1.5,period_ns,0.8889
yuv_sampler-1.5,power_mw,68.2856
yuv_sampler-1.5,setup_slack_ns,0.015932
yuv_sampler-1.5,synth_cells,19570
yuv_sampler-1.5,timed_endpoints,19296
yuv_sampler-1.5,wire_length_um,205246
yuv_sampler-2.0,bench_id_revision,258
yuv_sampler-2.0,bench_probe_interval_cycles,6
yuv_sampler-2.0,bench_probe_latency_cycles,19
yuv_sampler-2.0,bench_status_fill_idle_edges,3
yuv_sampler-2.0,bench_status_idle_edges,2
yuv_sampler-2.0,cell_area_um2,3702.68
yuv_sampler-2.0,core_area_um2,11064.9
yuv_sampler-2.0,die_area_um2,12017.7
yuv_sampler-2.0,excepted_endpoints,0
yuv_sampler-2.0,exceptions,2
yuv_sampler-2.0,hold_slack_ns,0.006966
yuv_sampler-2.0,period_ns,0.8333
yuv_sampler-2.0,power_mw,71.5594
yuv_sampler-2.0,setup_slack_ns,0.013287
yuv_sampler-2.0,synth_cells,19954
yuv_sampler-2.0,timed_endpoints,19296
yuv_sampler-2.0,wire_length_um,203956
yuv_sampler-2.1,bench_id_revision,258
yuv_sampler-2.1,bench_probe_interval_cycles,6
yuv_sampler-2.1,bench_probe_latency_cycles,19
yuv_sampler-2.1,bench_status_fill_idle_edges,3
yuv_sampler-2.1,bench_status_idle_edges,2
yuv_sampler-2.1,cell_area_um2,3702.68
yuv_sampler-2.1,core_area_um2,11064.9
yuv_sampler-2.1,die_area_um2,12017.7
yuv_sampler-2.1,excepted_endpoints,0
yuv_sampler-2.1,exceptions,2
yuv_sampler-2.1,hold_slack_ns,0.006966
yuv_sampler-2.1,period_ns,0.8333
yuv_sampler-2.1,power_mw,71.5594
yuv_sampler-2.1,setup_slack_ns,0.013287
yuv_sampler-2.1,synth_cells,19954
yuv_sampler-2.1,timed_endpoints,19296
yuv_sampler-2.1,wire_length_um,203956
yuv_sampler-3.0,bench_id_revision,258
yuv_sampler-3.0,bench_probe_interval_cycles,6
yuv_sampler-3.0,bench_probe_latency_cycles,19
yuv_sampler-3.0,bench_status_fill_idle_edges,3
yuv_sampler-3.0,bench_status_idle_edges,2
yuv_sampler-3.0,cell_area_um2,3673.87
yuv_sampler-3.0,core_area_um2,11018.3
yuv_sampler-3.0,die_area_um2,11969.1
yuv_sampler-3.0,excepted_endpoints,0
yuv_sampler-3.0,exceptions,2
yuv_sampler-3.0,hold_slack_ns,0.011672
yuv_sampler-3.0,period_ns,0.8889
yuv_sampler-3.0,power_mw,67.9446
yuv_sampler-3.0,setup_slack_ns,0.019636
yuv_sampler-3.0,synth_cells,19665
yuv_sampler-3.0,timed_endpoints,19296
yuv_sampler-3.0,wire_length_um,190871
yuv_sampler-3.1,bench_id_revision,258
yuv_sampler-3.1,bench_probe_interval_cycles,6
yuv_sampler-3.1,bench_probe_latency_cycles,19
yuv_sampler-3.1,bench_status_fill_idle_edges,3
yuv_sampler-3.1,bench_status_idle_edges,2
yuv_sampler-3.1,cell_area_um2,3645.73
yuv_sampler-3.1,core_area_um2,11018.3
yuv_sampler-3.1,die_area_um2,11969.1
yuv_sampler-3.1,excepted_endpoints,0
yuv_sampler-3.1,exceptions,2
yuv_sampler-3.1,hold_slack_ns,0.012861
yuv_sampler-3.1,period_ns,0.8889
yuv_sampler-3.1,power_mw,67.7527
yuv_sampler-3.1,setup_slack_ns,0.021586
yuv_sampler-3.1,synth_cells,19665
yuv_sampler-3.1,timed_endpoints,19296
yuv_sampler-3.1,wire_length_um,196663
yuv_sampler-3.2,bench_id_revision,258
yuv_sampler-3.2,bench_probe_interval_cycles,6
yuv_sampler-3.2,bench_probe_latency_cycles,19
yuv_sampler-3.2,bench_status_fill_idle_edges,3
yuv_sampler-3.2,bench_status_idle_edges,2
yuv_sampler-3.2,cell_area_um2,3645.73
yuv_sampler-3.2,core_area_um2,11018.3
yuv_sampler-3.2,die_area_um2,11969.1
yuv_sampler-3.2,excepted_endpoints,0
yuv_sampler-3.2,exceptions,2
yuv_sampler-3.2,hold_slack_ns,0.006519
yuv_sampler-3.2,period_ns,0.8889
yuv_sampler-3.2,power_mw,67.7527
yuv_sampler-3.2,setup_slack_ns,0.021586
yuv_sampler-3.2,synth_cells,19665
yuv_sampler-3.2,timed_endpoints,19296
yuv_sampler-3.2,wire_length_um,196663
yuv_sampler-4.0,bench_id_revision,258
yuv_sampler-4.0,bench_probe_interval_cycles,6
yuv_sampler-4.0,bench_probe_latency_cycles,19
yuv_sampler-4.0,bench_status_fill_idle_edges,3
yuv_sampler-4.0,bench_status_idle_edges,2
yuv_sampler-4.0,cell_area_um2,3808.89
yuv_sampler-4.0,core_area_um2,14782.5
yuv_sampler-4.0,die_area_um2,15880.8
yuv_sampler-4.0,excepted_endpoints,0
yuv_sampler-4.0,exceptions,2
yuv_sampler-4.0,hold_slack_ns,0.009685
yuv_sampler-4.0,period_ns,0.8889
yuv_sampler-4.0,power_mw,75.1303
yuv_sampler-4.0,setup_slack_ns,0.014769
yuv_sampler-4.0,synth_cells,20041
yuv_sampler-4.0,timed_endpoints,20896
yuv_sampler-4.0,wire_length_um,255166
yuv_sampler-4.1,bench_id_revision,258
yuv_sampler-4.1,bench_probe_interval_cycles,6
yuv_sampler-4.1,bench_probe_latency_cycles,19
yuv_sampler-4.1,bench_status_fill_idle_edges,3
yuv_sampler-4.1,bench_status_idle_edges,2
yuv_sampler-4.1,cell_area_um2,3808.89
yuv_sampler-4.1,core_area_um2,14782.5
yuv_sampler-4.1,die_area_um2,15880.8
yuv_sampler-4.1,excepted_endpoints,0
yuv_sampler-4.1,exceptions,2
yuv_sampler-4.1,hold_slack_ns,0.009578
yuv_sampler-4.1,period_ns,0.8889
yuv_sampler-4.1,power_mw,75.1303
yuv_sampler-4.1,setup_slack_ns,0.014769
yuv_sampler-4.1,synth_cells,20041
yuv_sampler-4.1,timed_endpoints,20896
yuv_sampler-4.1,wire_length_um,255166
