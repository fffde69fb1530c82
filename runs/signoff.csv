name,figure,value
jambolan_vld,bench_cycles_per_macroblock,148.3
jambolan_vld,cell_area_um2,568078
jambolan_vld,core_area_um2,3.01577e+06
jambolan_vld,die_area_um2,3.01577e+06
jambolan_vld,excepted_endpoints,9308
jambolan_vld,exceptions,16
jambolan_vld,hold_slack_ns,0.086524
jambolan_vld,max_delays_ns,8.474
jambolan_vld,period_ns,8.474
jambolan_vld,power_mw,34.4853
jambolan_vld,setup_slack_ns,0.72726
jambolan_vld,synth_cells,28162
jambolan_vld,timed_endpoints,28536
jambolan_vld,wire_length_um,2.44215e+06
jambolan_vld-a1,bench_cycles_per_macroblock,148.3
jambolan_vld-a1,cell_area_um2,568078
jambolan_vld-a1,core_area_um2,3.01577e+06
jambolan_vld-a1,die_area_um2,3.01577e+06
jambolan_vld-a1,excepted_endpoints,9308
jambolan_vld-a1,exceptions,16
jambolan_vld-a1,hold_slack_ns,0.086524
jambolan_vld-a1,max_delays_ns,8.474
jambolan_vld-a1,period_ns,8.474
jambolan_vld-a1,power_mw,34.4873
jambolan_vld-a1,setup_slack_ns,0.72726
jambolan_vld-a1,synth_cells,28069
jambolan_vld-a1,timed_endpoints,28540
jambolan_vld-a1,wire_length_um,2.44725e+06
jambolan_vld-a2,bench_cycles_per_macroblock,148.3
jambolan_vld-a2,cell_area_um2,568078
jambolan_vld-a2,core_area_um2,3.01577e+06
jambolan_vld-a2,die_area_um2,3.01577e+06
jambolan_vld-a2,excepted_endpoints,9308
jambolan_vld-a2,exceptions,16
jambolan_vld-a2,hold_slack_ns,0.086527
jambolan_vld-a2,max_delays_ns,8.474
jambolan_vld-a2,period_ns,8.474
jambolan_vld-a2,power_mw,27.5723
jambolan_vld-a2,setup_slack_ns,0.729291
jambolan_vld-a2,synth_cells,28188
jambolan_vld-a2,timed_endpoints,28540
jambolan_vld-a2,wire_length_um,2.4518e+06
jambolan_vld-b,bench_cycles_per_macroblock,148.3
jambolan_vld-b,cell_area_um2,568528
jambolan_vld-b,core_area_um2,3.01577e+06
jambolan_vld-b,die_area_um2,3.01577e+06
jambolan_vld-b,excepted_endpoints,9308
jambolan_vld-b,exceptions,16
jambolan_vld-b,hold_slack_ns,0.069696
jambolan_vld-b,max_delays_ns,8.474
jambolan_vld-b,period_ns,8.474
jambolan_vld-b,power_mw,34.4907
jambolan_vld-b,setup_slack_ns,0.727283
jambolan_vld-b,synth_cells,28069
jambolan_vld-b,timed_endpoints,28540
jambolan_vld-b,wire_length_um,2.448e+06
jambolan_vld-b1,bench_cycles_per_macroblock,148.3
jambolan_vld-b1,cell_area_um2,568528
jambolan_vld-b1,core_area_um2,3.01577e+06
jambolan_vld-b1,die_area_um2,3.01577e+06
jambolan_vld-b1,excepted_endpoints,9308
jambolan_vld-b1,exceptions,16
jambolan_vld-b1,hold_slack_ns,0.069698
jambolan_vld-b1,max_delays_ns,8.474
jambolan_vld-b1,period_ns,8.474
jambolan_vld-b1,power_mw,27.5754
jambolan_vld-b1,setup_slack_ns,0.727269
jambolan_vld-b1,synth_cells,28188
jambolan_vld-b1,timed_endpoints,28540
jambolan_vld-b1,wire_length_um,2.45261e+06
jambolan_vld-c,bench_cycles_per_macroblock,148.3
jambolan_vld-c,cell_area_um2,574031
jambolan_vld-c,core_area_um2,3.01577e+06
jambolan_vld-c,die_area_um2,3.01577e+06
jambolan_vld-c,excepted_endpoints,9310
jambolan_vld-c,exceptions,16
jambolan_vld-c,hold_slack_ns,0.067009
jambolan_vld-c,max_delays_ns,7.692
jambolan_vld-c,period_ns,7.692
jambolan_vld-c,power_mw,38.7586
jambolan_vld-c,setup_slack_ns,0.314466
jambolan_vld-c,synth_cells,28040
jambolan_vld-c,timed_endpoints,28542
jambolan_vld-c,wire_length_um,2.52188e+06
jambolan_vld-c1,bench_cycles_per_macroblock,148.3
jambolan_vld-c1,cell_area_um2,574031
jambolan_vld-c1,core_area_um2,3.01577e+06
jambolan_vld-c1,die_area_um2,3.01577e+06
jambolan_vld-c1,excepted_endpoints,9310
jambolan_vld-c1,exceptions,16
jambolan_vld-c1,hold_slack_ns,0.066247
jambolan_vld-c1,max_delays_ns,7.692
jambolan_vld-c1,period_ns,7.692
jambolan_vld-c1,power_mw,31.1678
jambolan_vld-c1,setup_slack_ns,0.301149
jambolan_vld-c1,synth_cells,28188
jambolan_vld-c1,timed_endpoints,28542
jambolan_vld-c1,wire_length_um,2.52897e+06
jambolan_vld-d,bench_cycles_per_macroblock,148.3
jambolan_vld-d,cell_area_um2,564217
jambolan_vld-d,core_area_um2,2.07257e+06
jambolan_vld-d,die_area_um2,2.07257e+06
jambolan_vld-d,excepted_endpoints,9286
jambolan_vld-d,exceptions,16
jambolan_vld-d,hold_slack_ns,0.079241
jambolan_vld-d,max_delays_ns,8.474
jambolan_vld-d,period_ns,8.474
jambolan_vld-d,power_mw,34.931
jambolan_vld-d,setup_slack_ns,0.545981
jambolan_vld-d,synth_cells,28069
jambolan_vld-d,timed_endpoints,28518
jambolan_vld-d,wire_length_um,2.63806e+06
jambolan_vld-d1,bench_cycles_per_macroblock,148.3
jambolan_vld-d1,cell_area_um2,564217
jambolan_vld-d1,core_area_um2,2.07257e+06
jambolan_vld-d1,die_area_um2,2.07257e+06
jambolan_vld-d1,excepted_endpoints,9286
jambolan_vld-d1,exceptions,16
jambolan_vld-d1,hold_slack_ns,0.079242
jambolan_vld-d1,max_delays_ns,8.474
jambolan_vld-d1,period_ns,8.474
jambolan_vld-d1,power_mw,28.0581
jambolan_vld-d1,setup_slack_ns,0.545934
jambolan_vld-d1,synth_cells,28188
jambolan_vld-d1,timed_endpoints,28518
jambolan_vld-d1,wire_length_um,2.64543e+06
jambolan_vld-e,bench_cycles_per_macroblock,148.3
jambolan_vld-e,cell_area_um2,582324
jambolan_vld-e,core_area_um2,3.50802e+06
jambolan_vld-e,die_area_um2,3.50802e+06
jambolan_vld-e,excepted_endpoints,9446
jambolan_vld-e,exceptions,16
jambolan_vld-e,hold_slack_ns,0.090081
jambolan_vld-e,max_delays_ns,8.474
jambolan_vld-e,period_ns,8.474
jambolan_vld-e,power_mw,31.9605
jambolan_vld-e,setup_slack_ns,0.66872
jambolan_vld-e,synth_cells,28455
jambolan_vld-e,timed_endpoints,28912
jambolan_vld-e,wire_length_um,2.59777e+06
