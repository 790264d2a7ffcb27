name,figure,value
mxe,bench_row_ops_per_cycle,1
mxe,cell_area_um2,8299.72
mxe,core_area_um2,46294.4
mxe,die_area_um2,48212
mxe,excepted_endpoints,522
mxe,exceptions,10
mxe,hold_slack_ns,0.011106
mxe,max_delays_ns,1
mxe,period_ns,1
mxe,power_mw,142.307
mxe,setup_slack_ns,0.031816
mxe,synth_cells,40127
mxe,timed_endpoints,42624
mxe,wire_length_um,671908
