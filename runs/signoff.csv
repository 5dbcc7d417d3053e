name,figure,value
dargaville,bench_cycles,16342
dargaville,bench_dropped_records,0
dargaville,bench_latency_cycles,17
dargaville,bench_records_per_cycle,1
dargaville,cell_area_um2,4527.41
dargaville,core_area_um2,76508.4
dargaville,die_area_um2,76508.4
dargaville,excepted_endpoints,324
dargaville,exceptions,16
dargaville,hold_slack_ns,0.005722
dargaville,max_delays_ns,0.9259
dargaville,period_ns,0.9259
dargaville,power_mw,113.224
dargaville,setup_slack_ns,0.027643
dargaville,synth_cells,14683
dargaville,timed_endpoints,32111
dargaville,wire_length_um,358484
telemetry_pipe,bench_cycles,16342
telemetry_pipe,bench_dropped_records,0
telemetry_pipe,bench_latency_cycles,17
telemetry_pipe,bench_records_per_cycle,1
telemetry_pipe,cell_area_um2,3870.39
telemetry_pipe,core_area_um2,12615.8
telemetry_pipe,die_area_um2,13105.7
telemetry_pipe,excepted_endpoints,0
telemetry_pipe,exceptions,4
telemetry_pipe,hold_slack_ns,0.008278
telemetry_pipe,period_ns,0.9259
telemetry_pipe,power_mw,23.2906
telemetry_pipe,setup_slack_ns,0.0497
telemetry_pipe,synth_cells,20843
telemetry_pipe,timed_endpoints,19124
telemetry_pipe,wire_length_um,179934
