name,figure,value
renamer,bench_cycles,2768
renamer,bench_redirect_latency_cycles,8
renamer,bench_rename_latency_cycles,7
renamer,bench_uops_per_cycle,6
renamer,cell_area_um2,11621.8
renamer,core_area_um2,28583.2
renamer,die_area_um2,29333.7
renamer,excepted_endpoints,37014
renamer,exceptions,11
renamer,hold_slack_ns,-0.016119
renamer,max_delays_ns,11.111
renamer,period_ns,1.111
renamer,power_mw,95.0941
renamer,setup_slack_ns,0.031419
renamer,synth_cells,75938
renamer,timed_endpoints,65296
renamer,wire_length_um,676342
