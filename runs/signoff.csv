name,figure,value
zsc_eq,bench_idle_from_ns,111
zsc_eq,bench_idle_to_ns,2838
zsc_eq,bench_round_cycles,27359
zsc_eq,bench_workload_from_ns,2725
zsc_eq,bench_workload_to_ns,141255
zsc_eq,cell_area_um2,7044.36
zsc_eq,core_area_um2,34506.8
zsc_eq,die_area_um2,36130.4
zsc_eq,excepted_endpoints,0
zsc_eq,exceptions,2
zsc_eq,hold_slack_ns,0.001416
zsc_eq,period_ns,0.909
zsc_eq,power_mw,62.9491
zsc_eq,setup_slack_ns,0.003722
zsc_eq,synth_cells,43482
zsc_eq,timed_endpoints,25980
zsc_eq,wire_length_um,545395
zsc_lane,bench_idle_from_ns,111
zsc_lane,bench_idle_to_ns,2838
zsc_lane,bench_round_cycles,27359
zsc_lane,bench_workload_from_ns,2725
zsc_lane,bench_workload_to_ns,141255
zsc_lane,cell_area_um2,6417.69
zsc_lane,core_area_um2,32920.5
zsc_lane,die_area_um2,34506.8
zsc_lane,excepted_endpoints,0
zsc_lane,exceptions,2
zsc_lane,hold_slack_ns,0.000846
zsc_lane,period_ns,0.909
zsc_lane,power_mw,63.9553
zsc_lane,setup_slack_ns,0.005071
zsc_lane,synth_cells,37852
zsc_lane,timed_endpoints,25978
zsc_lane,wire_length_um,402224
zsc_top,bench_idle_from_ns,111
zsc_top,bench_idle_to_ns,2838
zsc_top,bench_round_cycles,27359
zsc_top,bench_workload_from_ns,2725
zsc_top,bench_workload_to_ns,141255
zsc_top,cell_area_um2,7782.72
zsc_top,core_area_um2,277968
zsc_top,die_area_um2,280298
zsc_top,excepted_endpoints,12794
zsc_top,exceptions,11
zsc_top,hold_slack_ns,0.002619
zsc_top,max_delays_ns,0.909
zsc_top,period_ns,0.909
zsc_top,power_mw,336.039
zsc_top,setup_slack_ns,0.006329
zsc_top,synth_cells,29560
zsc_top,timed_endpoints,38552
zsc_top,wire_length_um,961234
