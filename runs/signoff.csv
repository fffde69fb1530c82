name,figure,value
jambolan_vld,bench_cycles_per_macroblock,148.3
jambolan_vld,cell_area_um2,569335
jambolan_vld,core_area_um2,3.01577e+06
jambolan_vld,die_area_um2,3.01577e+06
jambolan_vld,excepted_endpoints,9310
jambolan_vld,exceptions,16
jambolan_vld,hold_slack_ns,0.066323
jambolan_vld,max_delays_ns,8.474
jambolan_vld,period_ns,8.474
jambolan_vld,power_mw,34.7234
jambolan_vld,setup_slack_ns,0.720747
jambolan_vld,synth_cells,28167
jambolan_vld,timed_endpoints,28542
jambolan_vld,wire_length_um,2.49e+06
jambolan_vld-a1,bench_cycles_per_macroblock,148.3
jambolan_vld-a1,cell_area_um2,568154
jambolan_vld-a1,core_area_um2,3.01577e+06
jambolan_vld-a1,die_area_um2,3.01577e+06
jambolan_vld-a1,excepted_endpoints,9312
jambolan_vld-a1,exceptions,16
jambolan_vld-a1,hold_slack_ns,0.061463
jambolan_vld-a1,max_delays_ns,8.474
jambolan_vld-a1,period_ns,8.474
jambolan_vld-a1,power_mw,34.7199
jambolan_vld-a1,setup_slack_ns,0.736021
jambolan_vld-a1,synth_cells,28255
jambolan_vld-a1,timed_endpoints,28548
jambolan_vld-a1,wire_length_um,2.44527e+06
jambolan_vld-a2,bench_cycles_per_macroblock,148.3
jambolan_vld-a2,cell_area_um2,569390
jambolan_vld-a2,core_area_um2,3.01577e+06
jambolan_vld-a2,die_area_um2,3.01577e+06
jambolan_vld-a2,excepted_endpoints,9312
jambolan_vld-a2,exceptions,16
jambolan_vld-a2,hold_slack_ns,0.05466
jambolan_vld-a2,max_delays_ns,8.474
jambolan_vld-a2,period_ns,8.474
jambolan_vld-a2,power_mw,28.4664
jambolan_vld-a2,setup_slack_ns,0.646897
jambolan_vld-a2,synth_cells,28235
jambolan_vld-a2,timed_endpoints,28548
jambolan_vld-a2,wire_length_um,2.46481e+06
jambolan_vld-b,bench_cycles_per_macroblock,148.3
jambolan_vld-b,cell_area_um2,568486
jambolan_vld-b,core_area_um2,3.01577e+06
jambolan_vld-b,die_area_um2,3.01577e+06
jambolan_vld-b,excepted_endpoints,9312
jambolan_vld-b,exceptions,16
jambolan_vld-b,hold_slack_ns,0.050379
jambolan_vld-b,max_delays_ns,8.474
jambolan_vld-b,period_ns,8.474
jambolan_vld-b,power_mw,34.7231
jambolan_vld-b,setup_slack_ns,0.683509
jambolan_vld-b,synth_cells,28255
jambolan_vld-b,timed_endpoints,28548
jambolan_vld-b,wire_length_um,2.44588e+06
jambolan_vld-b1,bench_cycles_per_macroblock,148.3
jambolan_vld-b1,cell_area_um2,570061
jambolan_vld-b1,core_area_um2,3.01577e+06
jambolan_vld-b1,die_area_um2,3.01577e+06
jambolan_vld-b1,excepted_endpoints,9312
jambolan_vld-b1,exceptions,16
jambolan_vld-b1,hold_slack_ns,0.053131
jambolan_vld-b1,max_delays_ns,8.474
jambolan_vld-b1,period_ns,8.474
jambolan_vld-b1,power_mw,28.4712
jambolan_vld-b1,setup_slack_ns,0.657845
jambolan_vld-b1,synth_cells,28235
jambolan_vld-b1,timed_endpoints,28548
jambolan_vld-b1,wire_length_um,2.46616e+06
jambolan_vld-c,bench_cycles_per_macroblock,148.3
jambolan_vld-c,cell_area_um2,578639
jambolan_vld-c,core_area_um2,3.01577e+06
jambolan_vld-c,die_area_um2,3.01577e+06
jambolan_vld-c,excepted_endpoints,9312
jambolan_vld-c,exceptions,16
jambolan_vld-c,hold_slack_ns,0.05573
jambolan_vld-c,max_delays_ns,7.692
jambolan_vld-c,period_ns,7.692
jambolan_vld-c,power_mw,39.245
jambolan_vld-c,setup_slack_ns,0.079202
jambolan_vld-c,synth_cells,28148
jambolan_vld-c,timed_endpoints,28548
jambolan_vld-c,wire_length_um,2.5684e+06
jambolan_vld-c1,bench_cycles_per_macroblock,148.3
jambolan_vld-c1,cell_area_um2,580142
jambolan_vld-c1,core_area_um2,3.01577e+06
jambolan_vld-c1,die_area_um2,3.01577e+06
jambolan_vld-c1,excepted_endpoints,9312
jambolan_vld-c1,exceptions,16
jambolan_vld-c1,hold_slack_ns,0.085552
jambolan_vld-c1,max_delays_ns,7.692
jambolan_vld-c1,period_ns,7.692
jambolan_vld-c1,power_mw,31.4892
jambolan_vld-c1,setup_slack_ns,0.303206
jambolan_vld-c1,synth_cells,28050
jambolan_vld-c1,timed_endpoints,28548
jambolan_vld-c1,wire_length_um,2.55617e+06
jambolan_vld-d,bench_cycles_per_macroblock,148.3
jambolan_vld-d,cell_area_um2,566008
jambolan_vld-d,core_area_um2,2.07257e+06
jambolan_vld-d,die_area_um2,2.07257e+06
jambolan_vld-d,excepted_endpoints,9288
jambolan_vld-d,exceptions,16
jambolan_vld-d,hold_slack_ns,0.066388
jambolan_vld-d,max_delays_ns,8.474
jambolan_vld-d,period_ns,8.474
jambolan_vld-d,power_mw,35.1895
jambolan_vld-d,setup_slack_ns,0.546309
jambolan_vld-d,synth_cells,28255
jambolan_vld-d,timed_endpoints,28524
jambolan_vld-d,wire_length_um,2.59903e+06
jambolan_vld-d1,bench_cycles_per_macroblock,148.3
jambolan_vld-d1,cell_area_um2,567544
jambolan_vld-d1,core_area_um2,2.07257e+06
jambolan_vld-d1,die_area_um2,2.07257e+06
jambolan_vld-d1,excepted_endpoints,9288
jambolan_vld-d1,exceptions,16
jambolan_vld-d1,hold_slack_ns,0.078475
jambolan_vld-d1,max_delays_ns,8.474
jambolan_vld-d1,period_ns,8.474
jambolan_vld-d1,power_mw,28.2922
jambolan_vld-d1,setup_slack_ns,0.521196
jambolan_vld-d1,synth_cells,28235
jambolan_vld-d1,timed_endpoints,28524
jambolan_vld-d1,wire_length_um,2.61596e+06
jambolan_vld-e,bench_cycles_per_macroblock,148.3
jambolan_vld-e,cell_area_um2,585540
jambolan_vld-e,core_area_um2,3.50802e+06
jambolan_vld-e,die_area_um2,3.50802e+06
jambolan_vld-e,excepted_endpoints,9448
jambolan_vld-e,exceptions,16
jambolan_vld-e,hold_slack_ns,0.090998
jambolan_vld-e,max_delays_ns,8.474
jambolan_vld-e,period_ns,8.474
jambolan_vld-e,power_mw,32.1199
jambolan_vld-e,setup_slack_ns,0.525556
jambolan_vld-e,synth_cells,28630
jambolan_vld-e,timed_endpoints,28918
jambolan_vld-e,wire_length_um,2.52048e+06
