name,figure,value
dpd,bench_latency_cycles,17
dpd,bench_msps,115.009
dpd,bench_reload_cycles,1028
dpd,cell_area_um2,548020
dpd,core_area_um2,3.26855e+06
dpd,die_area_um2,3.84129e+06
dpd,excepted_endpoints,188
dpd,exceptions,9
dpd,hold_slack_ns,0.135143
dpd,max_delays_ns,8.695
dpd,period_ns,8.695
dpd,power_mw,78.6098
dpd,setup_slack_ns,1.14522
dpd,synth_cells,29983
dpd,timed_endpoints,27409
dpd,wire_length_um,1.95962e+06
dpd5,bench_latency_cycles,17
dpd5,bench_msps,115.009
dpd5,bench_reload_cycles,1284
dpd5,cell_area_um2,635120
dpd5,core_area_um2,4.27547e+06
dpd5,die_area_um2,4.37686e+06
dpd5,excepted_endpoints,188
dpd5,exceptions,9
dpd5,hold_slack_ns,0.07462
dpd5,max_delays_ns,8.695
dpd5,period_ns,8.695
dpd5,power_mw,92.8603
dpd5,setup_slack_ns,1.08436
dpd5,synth_cells,36373
dpd5,timed_endpoints,30337
dpd5,wire_length_um,2.90053e+06
dpd5_1,bench_latency_cycles,17
dpd5_1,bench_msps,115.009
dpd5_1,bench_reload_cycles,1284
dpd5_1,cell_area_um2,635120
dpd5_1,core_area_um2,4.27547e+06
dpd5_1,die_area_um2,4.37686e+06
dpd5_1,excepted_endpoints,204
dpd5_1,exceptions,9
dpd5_1,hold_slack_ns,0.103522
dpd5_1,max_delays_ns,8.695
dpd5_1,period_ns,8.695
dpd5_1,power_mw,92.8659
dpd5_1,setup_slack_ns,1.08436
dpd5_1,synth_cells,36320
dpd5_1,timed_endpoints,29809
dpd5_1,wire_length_um,2.90631e+06
dpd_135,bench_latency_cycles,17
dpd_135,bench_msps,135.007
dpd_135,bench_reload_cycles,1028
dpd_135,cell_area_um2,545068
dpd_135,core_area_um2,3.26855e+06
dpd_135,die_area_um2,3.84129e+06
dpd_135,excepted_endpoints,188
dpd_135,exceptions,9
dpd_135,hold_slack_ns,0.073543
dpd_135,max_delays_ns,7.407
dpd_135,period_ns,7.407
dpd_135,power_mw,91.4127
dpd_135,setup_slack_ns,0.222738
dpd_135,synth_cells,30122
dpd_135,timed_endpoints,27431
dpd_135,wire_length_um,2.00022e+06
dpd_135_1,bench_latency_cycles,17
dpd_135_1,bench_msps,135.007
dpd_135_1,bench_reload_cycles,1028
dpd_135_1,cell_area_um2,545068
dpd_135_1,core_area_um2,3.26855e+06
dpd_135_1,die_area_um2,3.84129e+06
dpd_135_1,excepted_endpoints,204
dpd_135_1,exceptions,9
dpd_135_1,hold_slack_ns,0.098509
dpd_135_1,max_delays_ns,7.407
dpd_135_1,period_ns,7.407
dpd_135_1,power_mw,91.4092
dpd_135_1,setup_slack_ns,0.222766
dpd_135_1,synth_cells,30115
dpd_135_1,timed_endpoints,26903
dpd_135_1,wire_length_um,2.00366e+06
dpd_b,bench_latency_cycles,17
dpd_b,bench_msps,115.009
dpd_b,bench_reload_cycles,1028
dpd_b,cell_area_um2,548020
dpd_b,core_area_um2,3.26855e+06
dpd_b,die_area_um2,3.84129e+06
dpd_b,excepted_endpoints,188
dpd_b,exceptions,9
dpd_b,hold_slack_ns,0.135192
dpd_b,max_delays_ns,8.695
dpd_b,period_ns,8.695
dpd_b,power_mw,78.6448
dpd_b,setup_slack_ns,0.692751
dpd_b,synth_cells,29946
dpd_b,timed_endpoints,27411
dpd_b,wire_length_um,1.96448e+06
dpd_c,bench_latency_cycles,17
dpd_c,bench_msps,115.009
dpd_c,bench_reload_cycles,1028
dpd_c,cell_area_um2,548020
dpd_c,core_area_um2,3.26855e+06
dpd_c,die_area_um2,3.84129e+06
dpd_c,excepted_endpoints,188
dpd_c,exceptions,9
dpd_c,hold_slack_ns,0.135268
dpd_c,max_delays_ns,8.695
dpd_c,period_ns,8.695
dpd_c,power_mw,78.6252
dpd_c,setup_slack_ns,0.692689
dpd_c,synth_cells,29980
dpd_c,timed_endpoints,27415
dpd_c,wire_length_um,1.96786e+06
dpd_d,bench_latency_cycles,17
dpd_d,bench_msps,115.009
dpd_d,bench_reload_cycles,1028
dpd_d,cell_area_um2,591157
dpd_d,core_area_um2,3.26855e+06
dpd_d,die_area_um2,3.84129e+06
dpd_d,excepted_endpoints,188
dpd_d,exceptions,9
dpd_d,hold_slack_ns,0.084301
dpd_d,max_delays_ns,8.695
dpd_d,period_ns,8.695
dpd_d,power_mw,60.8108
dpd_d,setup_slack_ns,0.862176
dpd_d,synth_cells,31741
dpd_d,timed_endpoints,29726
dpd_d,wire_length_um,2.09248e+06
dpd_d1,bench_latency_cycles,17
dpd_d1,bench_msps,115.009
dpd_d1,bench_reload_cycles,1028
dpd_d1,cell_area_um2,591157
dpd_d1,core_area_um2,3.26855e+06
dpd_d1,die_area_um2,3.84129e+06
dpd_d1,excepted_endpoints,204
dpd_d1,exceptions,9
dpd_d1,hold_slack_ns,0.114939
dpd_d1,max_delays_ns,8.695
dpd_d1,period_ns,8.695
dpd_d1,power_mw,60.8135
dpd_d1,setup_slack_ns,0.862177
dpd_d1,synth_cells,31843
dpd_d1,timed_endpoints,29198
dpd_d1,wire_length_um,2.09633e+06
dpd_e,bench_latency_cycles,17
dpd_e,bench_msps,115.009
dpd_e,bench_reload_cycles,1028
dpd_e,cell_area_um2,552527
dpd_e,core_area_um2,2.16799e+06
dpd_e,die_area_um2,3.06634e+06
dpd_e,excepted_endpoints,188
dpd_e,exceptions,9
dpd_e,hold_slack_ns,0.085327
dpd_e,max_delays_ns,8.695
dpd_e,period_ns,8.695
dpd_e,power_mw,62.1095
dpd_e,setup_slack_ns,0.35642
dpd_e,synth_cells,31127
dpd_e,timed_endpoints,27357
dpd_e,wire_length_um,1.92839e+06
dpd_e1,bench_latency_cycles,17
dpd_e1,bench_msps,115.009
dpd_e1,bench_reload_cycles,1028
dpd_e1,cell_area_um2,552527
dpd_e1,core_area_um2,2.16799e+06
dpd_e1,die_area_um2,3.06634e+06
dpd_e1,excepted_endpoints,204
dpd_e1,exceptions,9
dpd_e1,hold_slack_ns,0.110772
dpd_e1,max_delays_ns,8.695
dpd_e1,period_ns,8.695
dpd_e1,power_mw,62.1154
dpd_e1,setup_slack_ns,0.35642
dpd_e1,synth_cells,31255
dpd_e1,timed_endpoints,26829
dpd_e1,wire_length_um,1.93205e+06
