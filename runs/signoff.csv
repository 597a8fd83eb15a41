name,figure,value
mxu,bench_dense_cycles,256
mxu,bench_sparse_cycles,134
mxu,cell_area_um2,7450.98
mxu,core_area_um2,23354
mxu,die_area_um2,24693
mxu,excepted_endpoints,958
mxu,exceptions,19
mxu,hold_slack_ns,0.009284
mxu,max_delays_ns,0.937
mxu,period_ns,0.937
mxu,power_mw,30.3383
mxu,setup_slack_ns,0.017656
mxu,synth_cells,44805
mxu,timed_endpoints,32435
mxu,wire_length_um,341060
mxu_1200,bench_dense_cycles,256
mxu_1200,bench_sparse_cycles,134
mxu_1200,cell_area_um2,7492.28
mxu_1200,core_area_um2,23354
mxu_1200,die_area_um2,24693
mxu_1200,excepted_endpoints,958
mxu_1200,exceptions,19
mxu_1200,hold_slack_ns,0.008584
mxu_1200,max_delays_ns,1.77
mxu_1200,period_ns,0.833
mxu_1200,power_mw,32.6187
mxu_1200,setup_slack_ns,0.021757
mxu_1200,synth_cells,45153
mxu_1200,timed_endpoints,32435
mxu_1200,wire_length_um,347075
mxu_1200b,bench_dense_cycles,256
mxu_1200b,bench_sparse_cycles,134
mxu_1200b,cell_area_um2,7493.08
mxu_1200b,core_area_um2,23354
mxu_1200b,die_area_um2,24693
mxu_1200b,excepted_endpoints,958
mxu_1200b,exceptions,19
mxu_1200b,hold_slack_ns,0.008584
mxu_1200b,max_delays_ns,1.77
mxu_1200b,period_ns,0.833
mxu_1200b,power_mw,32.6188
mxu_1200b,setup_slack_ns,0.021757
mxu_1200b,synth_cells,45523
mxu_1200b,timed_endpoints,32437
mxu_1200b,wire_length_um,347164
mxu_compact,bench_dense_cycles,256
mxu_compact,bench_sparse_cycles,134
mxu_compact,cell_area_um2,7394.51
mxu_compact,core_area_um2,17790.2
mxu_compact,die_area_um2,18961.3
mxu_compact,excepted_endpoints,958
mxu_compact,exceptions,19
mxu_compact,hold_slack_ns,0.009538
mxu_compact,max_delays_ns,0.937
mxu_compact,period_ns,0.937
mxu_compact,power_mw,30.6369
mxu_compact,setup_slack_ns,0.02562
mxu_compact,synth_cells,44805
mxu_compact,timed_endpoints,32435
mxu_compact,wire_length_um,348982
mxu_eco,bench_dense_cycles,256
mxu_eco,bench_sparse_cycles,134
mxu_eco,cell_area_um2,7450.98
mxu_eco,core_area_um2,23354
mxu_eco,die_area_um2,24693
mxu_eco,excepted_endpoints,958
mxu_eco,exceptions,19
mxu_eco,hold_slack_ns,0.009284
mxu_eco,max_delays_ns,1.846
mxu_eco,period_ns,0.909
mxu_eco,power_mw,30.9048
mxu_eco,setup_slack_ns,0.012221
mxu_eco,synth_cells,44805
mxu_eco,timed_endpoints,32435
mxu_eco,wire_length_um,341060
mxu_lowpower,bench_dense_cycles,256
mxu_lowpower,bench_sparse_cycles,134
mxu_lowpower,cell_area_um2,6972.05
mxu_lowpower,cell_power_mw,11.1922
mxu_lowpower,core_area_um2,23354
mxu_lowpower,die_area_um2,24693
mxu_lowpower,excepted_endpoints,958
mxu_lowpower,exceptions,19
mxu_lowpower,hold_slack_ns,0.007417
mxu_lowpower,max_delays_ns,0.937
mxu_lowpower,period_ns,0.937
mxu_lowpower,power_mw,28.7922
mxu_lowpower,setup_slack_ns,0.021866
mxu_lowpower,synth_cells,44523
mxu_lowpower,timed_endpoints,32485
mxu_lowpower,wire_length_um,351108
mxu_regfile,bench_dense_cycles,256
mxu_regfile,bench_sparse_cycles,134
mxu_regfile,cell_area_um2,7425.17
mxu_regfile,core_area_um2,23354
mxu_regfile,die_area_um2,24693
mxu_regfile,excepted_endpoints,958
mxu_regfile,exceptions,19
mxu_regfile,hold_slack_ns,0.009577
mxu_regfile,max_delays_ns,0.937
mxu_regfile,period_ns,0.937
mxu_regfile,power_mw,31.9833
mxu_regfile,setup_slack_ns,0.024069
mxu_regfile,synth_cells,44673
mxu_regfile,timed_endpoints,32491
mxu_regfile,wire_length_um,341088
