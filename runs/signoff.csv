name,figure,value
renamer,bench_cycles,2768
renamer,bench_redirect_latency_cycles,8
renamer,bench_rename_latency_cycles,7
renamer,bench_uops_per_cycle,6
renamer,cell_area_um2,11654.1
renamer,core_area_um2,28583.2
renamer,die_area_um2,29333.7
renamer,excepted_endpoints,11022
renamer,exceptions,12
renamer,hold_slack_ns,0.006703
renamer,max_delays_ns,11.111
renamer,period_ns,1.111
renamer,power_mw,95.3253
renamer,setup_slack_ns,0.025938
renamer,synth_cells,75938
renamer,timed_endpoints,52364
renamer,wire_length_um,689341
