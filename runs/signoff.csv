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
mxu,power_mw,30.4138
mxu,setup_slack_ns,0.027461
mxu,synth_cells,45619
mxu,timed_endpoints,32431
mxu,wire_length_um,347008
mxu_1200,bench_dense_cycles,256
mxu_1200,bench_sparse_cycles,134
mxu_1200,cell_area_um2,7510.01
mxu_1200,core_area_um2,23354
mxu_1200,die_area_um2,24693
mxu_1200,excepted_endpoints,954
mxu_1200,exceptions,19
mxu_1200,hold_slack_ns,0.009346
mxu_1200,max_delays_ns,1.77
mxu_1200,period_ns,0.833
mxu_1200,power_mw,32.4164
mxu_1200,setup_slack_ns,0.013006
mxu_1200,synth_cells,45373
mxu_1200,timed_endpoints,32431
mxu_1200,wire_length_um,353408
mxu_1200b,bench_dense_cycles,256
mxu_1200b,bench_sparse_cycles,134
mxu_1200b,cell_area_um2,7510.73
mxu_1200b,core_area_um2,23354
mxu_1200b,die_area_um2,24693
mxu_1200b,excepted_endpoints,954
mxu_1200b,exceptions,19
mxu_1200b,hold_slack_ns,0.009322
mxu_1200b,max_delays_ns,1.77
mxu_1200b,period_ns,0.833
mxu_1200b,power_mw,32.4165
mxu_1200b,setup_slack_ns,0.013006
mxu_1200b,synth_cells,45158
mxu_1200b,timed_endpoints,32433
mxu_1200b,wire_length_um,353512
mxu_compact,bench_dense_cycles,256
mxu_compact,bench_sparse_cycles,134
mxu_compact,cell_area_um2,7427.59
mxu_compact,core_area_um2,17934.6
mxu_compact,die_area_um2,19110.3
mxu_compact,excepted_endpoints,954
mxu_compact,exceptions,19
mxu_compact,hold_slack_ns,0.010093
mxu_compact,max_delays_ns,0.937
mxu_compact,period_ns,0.937
mxu_compact,power_mw,30.4473
mxu_compact,setup_slack_ns,0.021206
mxu_compact,synth_cells,45619
mxu_compact,timed_endpoints,32431
mxu_compact,wire_length_um,359892
mxu_eco,bench_dense_cycles,256
mxu_eco,bench_sparse_cycles,134
mxu_eco,cell_area_um2,7464.8
mxu_eco,core_area_um2,23354
mxu_eco,die_area_um2,24693
mxu_eco,excepted_endpoints,954
mxu_eco,exceptions,19
mxu_eco,hold_slack_ns,0.009442
mxu_eco,max_delays_ns,1.846
mxu_eco,period_ns,0.909
mxu_eco,power_mw,30.8923
mxu_eco,setup_slack_ns,0.012791
mxu_eco,synth_cells,45619
mxu_eco,timed_endpoints,32431
mxu_eco,wire_length_um,347008
mxu_lowpower,bench_dense_cycles,256
mxu_lowpower,bench_sparse_cycles,134
mxu_lowpower,cell_area_um2,7041
mxu_lowpower,cell_power_mw,11.0666
mxu_lowpower,core_area_um2,23354
mxu_lowpower,die_area_um2,24693
mxu_lowpower,excepted_endpoints,954
mxu_lowpower,exceptions,19
mxu_lowpower,hold_slack_ns,0.008783
mxu_lowpower,max_delays_ns,0.937
mxu_lowpower,period_ns,0.937
mxu_lowpower,power_mw,28.6666
mxu_lowpower,setup_slack_ns,0.019955
mxu_lowpower,synth_cells,45576
mxu_lowpower,timed_endpoints,32481
mxu_lowpower,wire_length_um,347366
mxu_regfile,bench_dense_cycles,256
mxu_regfile,bench_sparse_cycles,134
mxu_regfile,cell_area_um2,7533.95
mxu_regfile,core_area_um2,23354
mxu_regfile,die_area_um2,24693
mxu_regfile,excepted_endpoints,954
mxu_regfile,exceptions,19
mxu_regfile,hold_slack_ns,0.006851
mxu_regfile,max_delays_ns,0.937
mxu_regfile,period_ns,0.937
mxu_regfile,power_mw,32.2642
mxu_regfile,setup_slack_ns,0.023047
mxu_regfile,synth_cells,45759
mxu_regfile,timed_endpoints,32487
mxu_regfile,wire_length_um,344178
