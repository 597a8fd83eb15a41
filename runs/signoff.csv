name,figure,value
mxu,bench_dense_cycles,256
mxu,bench_sparse_cycles,134
mxu,cell_area_um2,7464.8
mxu,core_area_um2,23354
mxu,die_area_um2,24693
mxu,excepted_endpoints,954
mxu,exceptions,19
mxu,hold_slack_ns,0.009442
mxu,max_delays_ns,0.937
mxu,period_ns,0.937
mxu,power_mw,30.4139
mxu,setup_slack_ns,0.027461
mxu,synth_cells,45619
mxu,timed_endpoints,32431
mxu,wire_length_um,347008
