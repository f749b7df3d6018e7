name,figure,value
zsc_eq,bench_idle_from_ns,111
zsc_eq,bench_idle_to_ns,2838
zsc_eq,bench_round_cycles,27358
zsc_eq,bench_workload_from_ns,2725
zsc_eq,bench_workload_to_ns,141227
zsc_eq,cell_area_um2,6570.55
zsc_eq,core_area_um2,32920.5
zsc_eq,die_area_um2,34506.8
zsc_eq,excepted_endpoints,0
zsc_eq,exceptions,2
zsc_eq,hold_slack_ns,-0.042974
zsc_eq,period_ns,0.909
zsc_eq,power_mw,62.7717
zsc_eq,setup_slack_ns,-0.038633
zsc_eq,synth_cells,42700
zsc_eq,timed_endpoints,24438
zsc_eq,wire_length_um,516120
zsc_lane,bench_idle_from_ns,111
zsc_lane,bench_idle_to_ns,2838
zsc_lane,bench_round_cycles,27358
zsc_lane,bench_workload_from_ns,2725
zsc_lane,bench_workload_to_ns,141227
zsc_lane,cell_area_um2,6622.34
zsc_lane,core_area_um2,31755.2
zsc_lane,die_area_um2,33313.6
zsc_lane,excepted_endpoints,0
zsc_lane,exceptions,2
zsc_lane,hold_slack_ns,-0.027391
zsc_lane,period_ns,0.909
zsc_lane,power_mw,63.9776
zsc_lane,setup_slack_ns,-0.034879
zsc_lane,synth_cells,40026
zsc_lane,timed_endpoints,25978
zsc_lane,wire_length_um,391283
