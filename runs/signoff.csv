name,figure,value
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
