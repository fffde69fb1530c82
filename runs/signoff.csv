name,figure,value
jambolan_vld,bench_cycles_per_macroblock,148.3
jambolan_vld,cell_area_um2,568100
jambolan_vld,core_area_um2,3.01577e+06
jambolan_vld,die_area_um2,3.01577e+06
jambolan_vld,excepted_endpoints,9310
jambolan_vld,exceptions,16
jambolan_vld,hold_slack_ns,0.080338
jambolan_vld,max_delays_ns,8.474
jambolan_vld,period_ns,8.474
jambolan_vld,power_mw,34.5833
jambolan_vld,setup_slack_ns,0.714168
jambolan_vld,synth_cells,28251
jambolan_vld,timed_endpoints,28542
jambolan_vld,wire_length_um,2.45798e+06
jambolan_vld-a1,bench_cycles_per_macroblock,148.3
jambolan_vld-a1,cell_area_um2,567762
jambolan_vld-a1,core_area_um2,3.01577e+06
jambolan_vld-a1,die_area_um2,3.01577e+06
jambolan_vld-a1,excepted_endpoints,9312
jambolan_vld-a1,exceptions,16
jambolan_vld-a1,hold_slack_ns,0.062488
jambolan_vld-a1,max_delays_ns,8.474
jambolan_vld-a1,period_ns,8.474
jambolan_vld-a1,power_mw,34.7133
jambolan_vld-a1,setup_slack_ns,0.697949
jambolan_vld-a1,synth_cells,28201
jambolan_vld-a1,timed_endpoints,28548
jambolan_vld-a1,wire_length_um,2.44116e+06
jambolan_vld-a2,bench_cycles_per_macroblock,148.3
jambolan_vld-a2,cell_area_um2,568270
jambolan_vld-a2,core_area_um2,3.01577e+06
jambolan_vld-a2,die_area_um2,3.01577e+06
jambolan_vld-a2,excepted_endpoints,9312
jambolan_vld-a2,exceptions,16
jambolan_vld-a2,hold_slack_ns,0.052769
jambolan_vld-a2,max_delays_ns,8.474
jambolan_vld-a2,period_ns,8.474
jambolan_vld-a2,power_mw,28.866
jambolan_vld-a2,setup_slack_ns,0.722725
jambolan_vld-a2,synth_cells,28273
jambolan_vld-a2,timed_endpoints,28548
jambolan_vld-a2,wire_length_um,2.50378e+06
jambolan_vld-b,bench_cycles_per_macroblock,148.3
jambolan_vld-b,cell_area_um2,568187
jambolan_vld-b,core_area_um2,3.01577e+06
jambolan_vld-b,die_area_um2,3.01577e+06
jambolan_vld-b,excepted_endpoints,9312
jambolan_vld-b,exceptions,16
jambolan_vld-b,hold_slack_ns,0.061442
jambolan_vld-b,max_delays_ns,8.474
jambolan_vld-b,period_ns,8.474
jambolan_vld-b,power_mw,34.7177
jambolan_vld-b,setup_slack_ns,0.697325
jambolan_vld-b,synth_cells,28201
jambolan_vld-b,timed_endpoints,28548
jambolan_vld-b,wire_length_um,2.44208e+06
jambolan_vld-b1,bench_cycles_per_macroblock,148.3
jambolan_vld-b1,cell_area_um2,568907
jambolan_vld-b1,core_area_um2,3.01577e+06
jambolan_vld-b1,die_area_um2,3.01577e+06
jambolan_vld-b1,excepted_endpoints,9312
jambolan_vld-b1,exceptions,16
jambolan_vld-b1,hold_slack_ns,0.055162
jambolan_vld-b1,max_delays_ns,8.474
jambolan_vld-b1,period_ns,8.474
jambolan_vld-b1,power_mw,28.8694
jambolan_vld-b1,setup_slack_ns,0.722601
jambolan_vld-b1,synth_cells,28273
jambolan_vld-b1,timed_endpoints,28548
jambolan_vld-b1,wire_length_um,2.50468e+06
jambolan_vld-c,bench_cycles_per_macroblock,148.3
jambolan_vld-c,cell_area_um2,578433
jambolan_vld-c,core_area_um2,3.01577e+06
jambolan_vld-c,die_area_um2,3.01577e+06
jambolan_vld-c,excepted_endpoints,9312
jambolan_vld-c,exceptions,16
jambolan_vld-c,hold_slack_ns,0.08042
jambolan_vld-c,max_delays_ns,7.692
jambolan_vld-c,period_ns,7.692
jambolan_vld-c,power_mw,38.758
jambolan_vld-c,setup_slack_ns,0.380052
jambolan_vld-c,synth_cells,28244
jambolan_vld-c,timed_endpoints,28548
jambolan_vld-c,wire_length_um,2.42691e+06
jambolan_vld-c1,bench_cycles_per_macroblock,148.3
jambolan_vld-c1,cell_area_um2,584736
jambolan_vld-c1,core_area_um2,3.01577e+06
jambolan_vld-c1,die_area_um2,3.01577e+06
jambolan_vld-c1,excepted_endpoints,9312
jambolan_vld-c1,exceptions,16
jambolan_vld-c1,hold_slack_ns,0.089541
jambolan_vld-c1,max_delays_ns,7.692
jambolan_vld-c1,period_ns,7.692
jambolan_vld-c1,power_mw,31.6837
jambolan_vld-c1,setup_slack_ns,0.368941
jambolan_vld-c1,synth_cells,28185
jambolan_vld-c1,timed_endpoints,28548
jambolan_vld-c1,wire_length_um,2.51318e+06
jambolan_vld-d,bench_cycles_per_macroblock,148.3
jambolan_vld-d,cell_area_um2,572425
jambolan_vld-d,core_area_um2,2.07257e+06
jambolan_vld-d,die_area_um2,2.07257e+06
jambolan_vld-d,excepted_endpoints,9288
jambolan_vld-d,exceptions,16
jambolan_vld-d,hold_slack_ns,0.081347
jambolan_vld-d,max_delays_ns,8.474
jambolan_vld-d,period_ns,8.474
jambolan_vld-d,power_mw,36.0742
jambolan_vld-d,setup_slack_ns,0.522858
jambolan_vld-d,synth_cells,28201
jambolan_vld-d,timed_endpoints,28524
jambolan_vld-d,wire_length_um,2.70282e+06
jambolan_vld-d1,bench_cycles_per_macroblock,148.3
jambolan_vld-d1,cell_area_um2,568410
jambolan_vld-d1,core_area_um2,2.07257e+06
jambolan_vld-d1,die_area_um2,2.07257e+06
jambolan_vld-d1,excepted_endpoints,9288
jambolan_vld-d1,exceptions,16
jambolan_vld-d1,hold_slack_ns,0.079264
jambolan_vld-d1,max_delays_ns,8.474
jambolan_vld-d1,period_ns,8.474
jambolan_vld-d1,power_mw,28.8335
jambolan_vld-d1,setup_slack_ns,0.562465
jambolan_vld-d1,synth_cells,28273
jambolan_vld-d1,timed_endpoints,28524
jambolan_vld-d1,wire_length_um,2.64945e+06
jambolan_vld-e,bench_cycles_per_macroblock,148.3
jambolan_vld-e,cell_area_um2,585208
jambolan_vld-e,core_area_um2,3.50802e+06
jambolan_vld-e,die_area_um2,3.50802e+06
jambolan_vld-e,excepted_endpoints,9448
jambolan_vld-e,exceptions,16
jambolan_vld-e,hold_slack_ns,0.051378
jambolan_vld-e,max_delays_ns,8.474
jambolan_vld-e,period_ns,8.474
jambolan_vld-e,power_mw,31.6781
jambolan_vld-e,setup_slack_ns,0.463781
jambolan_vld-e,synth_cells,28547
jambolan_vld-e,timed_endpoints,28918
jambolan_vld-e,wire_length_um,2.57774e+06
