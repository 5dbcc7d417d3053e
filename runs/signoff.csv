name,figure,value
dargaville,bench_cycles,16342
dargaville,bench_dropped_records,0
dargaville,bench_latency_cycles,17
dargaville,bench_records_per_cycle,1
dargaville,cell_area_um2,4061.67
dargaville,core_area_um2,76508.4
dargaville,die_area_um2,76508.4
dargaville,excepted_endpoints,324
dargaville,exceptions,16
dargaville,hold_slack_ns,0.005704
dargaville,max_delays_ns,0.9259
dargaville,period_ns,0.9259
dargaville,power_mw,112.537
dargaville,setup_slack_ns,0.025469
dargaville,synth_cells,14784
dargaville,timed_endpoints,32111
dargaville,wire_length_um,346641
dargaville_b0,bench_cycles,16505
dargaville_b0,bench_dropped_records,0
dargaville_b0,bench_latency_cycles,17
dargaville_b0,bench_records_per_cycle,1
dargaville_b0,cell_area_um2,4061.7
dargaville_b0,core_area_um2,76508.4
dargaville_b0,die_area_um2,76508.4
dargaville_b0,eco_changed_cells_pct,0.159119
dargaville_b0,excepted_endpoints,324
dargaville_b0,exceptions,16
dargaville_b0,hold_slack_ns,0.005704
dargaville_b0,max_delays_ns,1.8148
dargaville_b0,period_ns,0.8889
dargaville_b0,power_mw,115.741
dargaville_b0,setup_slack_ns,0.031132
dargaville_b0,synth_cells,14784
dargaville_b0,timed_endpoints,32111
dargaville_b0,wire_length_um,346638
dargaville_c0,bench_cycles,16505
dargaville_c0,bench_dropped_records,0
dargaville_c0,bench_latency_cycles,17
dargaville_c0,bench_records_per_cycle,1
dargaville_c0,cell_area_um2,4121.82
dargaville_c0,core_area_um2,74900.5
dargaville_c0,die_area_um2,74900.5
dargaville_c0,excepted_endpoints,324
dargaville_c0,exceptions,16
dargaville_c0,hold_slack_ns,0.005444
dargaville_c0,max_delays_ns,0.8889
dargaville_c0,period_ns,0.8889
dargaville_c0,power_mw,116.421
dargaville_c0,setup_slack_ns,0.025756
dargaville_c0,synth_cells,14650
dargaville_c0,timed_endpoints,32111
dargaville_c0,wire_length_um,344517
dargaville_c1,bench_cycles,16505
dargaville_c1,bench_dropped_records,0
dargaville_c1,bench_latency_cycles,17
dargaville_c1,bench_records_per_cycle,1
dargaville_c1,cell_area_um2,4138.11
dargaville_c1,core_area_um2,74900.5
dargaville_c1,die_area_um2,74900.5
dargaville_c1,eco_changed_cells_pct,0.512262
dargaville_c1,excepted_endpoints,324
dargaville_c1,exceptions,16
dargaville_c1,hold_slack_ns,0.005444
dargaville_c1,max_delays_ns,0.8889
dargaville_c1,period_ns,0.8889
dargaville_c1,power_mw,116.437
dargaville_c1,setup_slack_ns,0.013722
dargaville_c1,synth_cells,15281
dargaville_c1,timed_endpoints,32111
dargaville_c1,wire_length_um,345779
dargaville_d0,bench_cycles,16505
dargaville_d0,bench_dropped_records,0
dargaville_d0,bench_latency_cycles,17
dargaville_d0,bench_records_per_cycle,1
dargaville_d0,cell_area_um2,4180.83
dargaville_d0,core_area_um2,74900.5
dargaville_d0,die_area_um2,74900.5
dargaville_d0,excepted_endpoints,324
dargaville_d0,exceptions,16
dargaville_d0,hold_slack_ns,0.005565
dargaville_d0,max_delays_ns,0.8889
dargaville_d0,period_ns,0.8889
dargaville_d0,power_mw,116.941
dargaville_d0,setup_slack_ns,0.041651
dargaville_d0,synth_cells,15164
dargaville_d0,timed_endpoints,32187
dargaville_d0,wire_length_um,346948
dargaville_d1,bench_cycles,16505
dargaville_d1,bench_dropped_records,0
dargaville_d1,bench_latency_cycles,17
dargaville_d1,bench_records_per_cycle,1
dargaville_d1,cell_area_um2,4180.83
dargaville_d1,core_area_um2,74900.5
dargaville_d1,die_area_um2,74900.5
dargaville_d1,eco_changed_cells_pct,0
dargaville_d1,excepted_endpoints,324
dargaville_d1,exceptions,16
dargaville_d1,hold_slack_ns,0.005565
dargaville_d1,max_delays_ns,0.8889
dargaville_d1,period_ns,0.8889
dargaville_d1,power_mw,116.945
dargaville_d1,setup_slack_ns,0.036837
dargaville_d1,synth_cells,15153
dargaville_d1,timed_endpoints,32187
dargaville_d1,wire_length_um,346963
dargaville_e0,bench_cycles,16774
dargaville_e0,bench_dropped_records,0
dargaville_e0,bench_latency_cycles,17
dargaville_e0,bench_records_per_cycle,1
dargaville_e0,cell_area_um2,4204.35
dargaville_e0,core_area_um2,74900.5
dargaville_e0,die_area_um2,74900.5
dargaville_e0,excepted_endpoints,324
dargaville_e0,exceptions,16
dargaville_e0,hold_slack_ns,0.006093
dargaville_e0,max_delays_ns,0.8333
dargaville_e0,period_ns,0.8333
dargaville_e0,power_mw,122.968
dargaville_e0,setup_slack_ns,0.013648
dargaville_e0,synth_cells,15295
dargaville_e0,timed_endpoints,32195
dargaville_e0,wire_length_um,356106
telemetry_pipe,bench_cycles,16342
telemetry_pipe,bench_dropped_records,0
telemetry_pipe,bench_latency_cycles,17
telemetry_pipe,bench_records_per_cycle,1
telemetry_pipe,cell_area_um2,3765.43
telemetry_pipe,core_area_um2,12615.8
telemetry_pipe,die_area_um2,13105.7
telemetry_pipe,excepted_endpoints,0
telemetry_pipe,exceptions,4
telemetry_pipe,hold_slack_ns,0.008951
telemetry_pipe,period_ns,0.9259
telemetry_pipe,power_mw,23.1691
telemetry_pipe,setup_slack_ns,0.036973
telemetry_pipe,synth_cells,20843
telemetry_pipe,timed_endpoints,19124
telemetry_pipe,wire_length_um,179204
telemetry_pipe_b0,bench_cycles,16505
telemetry_pipe_b0,bench_dropped_records,0
telemetry_pipe_b0,bench_latency_cycles,17
telemetry_pipe_b0,bench_records_per_cycle,1
telemetry_pipe_b0,cell_area_um2,3776.44
telemetry_pipe_b0,core_area_um2,12615.8
telemetry_pipe_b0,die_area_um2,13105.7
telemetry_pipe_b0,eco_changed_cells_pct,1.55665
telemetry_pipe_b0,excepted_endpoints,0
telemetry_pipe_b0,exceptions,4
telemetry_pipe_b0,hold_slack_ns,0.008967
telemetry_pipe_b0,period_ns,0.8889
telemetry_pipe_b0,power_mw,23.8167
telemetry_pipe_b0,setup_slack_ns,0.01766
telemetry_pipe_b0,synth_cells,20843
telemetry_pipe_b0,timed_endpoints,19124
telemetry_pipe_b0,wire_length_um,179648
telemetry_pipe_c0,bench_cycles,16505
telemetry_pipe_c0,bench_dropped_records,0
telemetry_pipe_c0,bench_latency_cycles,17
telemetry_pipe_c0,bench_records_per_cycle,1
telemetry_pipe_c0,cell_area_um2,3777.39
telemetry_pipe_c0,core_area_um2,12251.9
telemetry_pipe_c0,die_area_um2,12734.8
telemetry_pipe_c0,excepted_endpoints,0
telemetry_pipe_c0,exceptions,4
telemetry_pipe_c0,hold_slack_ns,0.010001
telemetry_pipe_c0,period_ns,0.8889
telemetry_pipe_c0,power_mw,23.919
telemetry_pipe_c0,setup_slack_ns,0.04005
telemetry_pipe_c0,synth_cells,20855
telemetry_pipe_c0,timed_endpoints,19124
telemetry_pipe_c0,wire_length_um,183178
telemetry_pipe_c1,bench_cycles,16505
telemetry_pipe_c1,bench_dropped_records,0
telemetry_pipe_c1,bench_latency_cycles,17
telemetry_pipe_c1,bench_records_per_cycle,1
telemetry_pipe_c1,cell_area_um2,3797.27
telemetry_pipe_c1,core_area_um2,12251.9
telemetry_pipe_c1,die_area_um2,12734.8
telemetry_pipe_c1,eco_changed_cells_pct,0.844133
telemetry_pipe_c1,excepted_endpoints,0
telemetry_pipe_c1,exceptions,4
telemetry_pipe_c1,hold_slack_ns,0.010006
telemetry_pipe_c1,period_ns,0.8889
telemetry_pipe_c1,power_mw,23.9222
telemetry_pipe_c1,setup_slack_ns,0.019646
telemetry_pipe_c1,synth_cells,21340
telemetry_pipe_c1,timed_endpoints,19124
telemetry_pipe_c1,wire_length_um,184537
telemetry_pipe_d0,bench_cycles,16505
telemetry_pipe_d0,bench_dropped_records,0
telemetry_pipe_d0,bench_latency_cycles,17
telemetry_pipe_d0,bench_records_per_cycle,1
telemetry_pipe_d0,cell_area_um2,3901.23
telemetry_pipe_d0,core_area_um2,12251.9
telemetry_pipe_d0,die_area_um2,12734.8
telemetry_pipe_d0,excepted_endpoints,0
telemetry_pipe_d0,exceptions,4
telemetry_pipe_d0,hold_slack_ns,0.009805
telemetry_pipe_d0,period_ns,0.8889
telemetry_pipe_d0,power_mw,24.0956
telemetry_pipe_d0,setup_slack_ns,0.036486
telemetry_pipe_d0,synth_cells,21340
telemetry_pipe_d0,timed_endpoints,19172
telemetry_pipe_d0,wire_length_um,189015
telemetry_pipe_d1,bench_cycles,16505
telemetry_pipe_d1,bench_dropped_records,0
telemetry_pipe_d1,bench_latency_cycles,17
telemetry_pipe_d1,bench_records_per_cycle,1
telemetry_pipe_d1,cell_area_um2,3901.23
telemetry_pipe_d1,core_area_um2,12251.9
telemetry_pipe_d1,die_area_um2,12734.8
telemetry_pipe_d1,eco_changed_cells_pct,0
telemetry_pipe_d1,excepted_endpoints,0
telemetry_pipe_d1,exceptions,4
telemetry_pipe_d1,hold_slack_ns,0.009818
telemetry_pipe_d1,period_ns,0.8889
telemetry_pipe_d1,power_mw,24.0966
telemetry_pipe_d1,setup_slack_ns,0.036489
telemetry_pipe_d1,synth_cells,21328
telemetry_pipe_d1,timed_endpoints,19172
telemetry_pipe_d1,wire_length_um,190200
telemetry_pipe_e0,bench_cycles,16774
telemetry_pipe_e0,bench_dropped_records,0
telemetry_pipe_e0,bench_latency_cycles,17
telemetry_pipe_e0,bench_records_per_cycle,1
telemetry_pipe_e0,cell_area_um2,3919.41
telemetry_pipe_e0,core_area_um2,12251.9
telemetry_pipe_e0,die_area_um2,12734.8
telemetry_pipe_e0,excepted_endpoints,0
telemetry_pipe_e0,exceptions,4
telemetry_pipe_e0,hold_slack_ns,0.008303
telemetry_pipe_e0,period_ns,0.8333
telemetry_pipe_e0,power_mw,25.2738
telemetry_pipe_e0,setup_slack_ns,0.00967
telemetry_pipe_e0,synth_cells,21283
telemetry_pipe_e0,timed_endpoints,19184
telemetry_pipe_e0,wire_length_um,194350
