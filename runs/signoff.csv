name,figure,value
telemetry_pipe,cell_area_um2,3967.33
telemetry_pipe,core_area_um2,11664
telemetry_pipe,die_area_um2,12135.2
telemetry_pipe,excepted_endpoints,0
telemetry_pipe,exceptions,4
telemetry_pipe,hold_slack_ns,0.008514
telemetry_pipe,period_ns,0.9259
telemetry_pipe,setup_slack_ns,0.050319
telemetry_pipe,synth_cells,20843
telemetry_pipe,timed_endpoints,19124
telemetry_pipe,wire_length_um,178611
