name,figure,value
mxe,bench_bypass_issue_cycles,1
mxe,bench_reference_latency_cycles,4
mxe,bench_row_ops_per_cycle,1
mxe,cell_area_um2,8095.44
mxe,core_area_um2,46294.4
mxe,die_area_um2,48212
mxe,excepted_endpoints,552
mxe,exceptions,10
mxe,hold_slack_ns,0.007109
mxe,max_delays_ns,1
mxe,period_ns,1
mxe,power_mw,142.669
mxe,setup_slack_ns,0.056066
mxe,synth_cells,40225
mxe,timed_endpoints,42808
mxe,wire_length_um,698287
mxe_eco,bench_bypass_issue_cycles,1
mxe_eco,bench_reference_latency_cycles,4
mxe_eco,bench_row_ops_per_cycle,1
mxe_eco,cell_area_um2,8094.1
mxe_eco,core_area_um2,46294.4
mxe_eco,die_area_um2,48212
mxe_eco,excepted_endpoints,552
mxe_eco,exceptions,10
mxe_eco,hold_slack_ns,0.007137
mxe_eco,max_delays_ns,1
mxe_eco,period_ns,1
mxe_eco,power_mw,142.948
mxe_eco,setup_slack_ns,0.039327
mxe_eco,synth_cells,40225
mxe_eco,timed_endpoints,42808
mxe_eco,wire_length_um,698276
mxe_metal,bench_bypass_issue_cycles,1
mxe_metal,bench_reference_latency_cycles,4
mxe_metal,bench_row_ops_per_cycle,1
mxe_metal,cell_area_um2,7999.4
mxe_metal,core_area_um2,46294.4
mxe_metal,die_area_um2,48212
mxe_metal,excepted_endpoints,528
mxe_metal,exceptions,10
mxe_metal,hold_slack_ns,0.007465
mxe_metal,max_delays_ns,1
mxe_metal,period_ns,1
mxe_metal,power_mw,142.269
mxe_metal,setup_slack_ns,0.043112
mxe_metal,synth_cells,39762
mxe_metal,timed_endpoints,42782
mxe_metal,wire_length_um,692775
