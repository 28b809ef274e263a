name,figure,value
renamer,bench_cycles,2768
renamer,bench_redirect_latency_cycles,8
renamer,bench_rename_latency_cycles,7
renamer,bench_uops_per_cycle,6
renamer,cell_area_um2,11674.3
renamer,core_area_um2,28583.2
renamer,die_area_um2,29333.7
renamer,excepted_endpoints,37006
renamer,exceptions,11
renamer,hold_slack_ns,-0.001602
renamer,max_delays_ns,11.111
renamer,period_ns,1.111
renamer,power_mw,95.1472
renamer,setup_slack_ns,0.008826
renamer,synth_cells,76207
renamer,timed_endpoints,65365
renamer,wire_length_um,675378
renamer_1_1,bench_cycles,2768
renamer_1_1,bench_redirect_latency_cycles,8
renamer_1_1,bench_rename_latency_cycles,7
renamer_1_1,bench_uops_per_cycle,6
renamer_1_1,cell_area_um2,11623.9
renamer_1_1,core_area_um2,28583.2
renamer_1_1,die_area_um2,29333.7
renamer_1_1,excepted_endpoints,37020
renamer_1_1,exceptions,11
renamer_1_1,hold_slack_ns,0.005101
renamer_1_1,max_delays_ns,11.111
renamer_1_1,period_ns,1.111
renamer_1_1,power_mw,95.0638
renamer_1_1,setup_slack_ns,0.01418
renamer_1_1,synth_cells,75993
renamer_1_1,timed_endpoints,65305
renamer_1_1,wire_length_um,676381
renamer_eco,bench_cycles,2768
renamer_eco,bench_redirect_latency_cycles,8
renamer_eco,bench_rename_latency_cycles,7
renamer_eco,bench_uops_per_cycle,6
renamer_eco,cell_area_um2,11679.6
renamer_eco,core_area_um2,28583.2
renamer_eco,die_area_um2,29333.7
renamer_eco,excepted_endpoints,37006
renamer_eco,exceptions,11
renamer_eco,hold_slack_ns,0.00898
renamer_eco,max_delays_ns,11.111
renamer_eco,period_ns,1.111
renamer_eco,power_mw,95.1604
renamer_eco,setup_slack_ns,0.00808
renamer_eco,synth_cells,76207
renamer_eco,timed_endpoints,65365
renamer_eco,wire_length_um,675495
