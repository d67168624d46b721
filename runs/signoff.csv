name,figure,value
rtr_port,bench_port_flits_per_cycle,0.9997
rtr_port,bench_transit_cycles,9
rtr_port,cell_area_um2,648343
rtr_port,core_area_um2,1.74665e+06
rtr_port,die_area_um2,1.77884e+06
rtr_port,excepted_endpoints,0
rtr_port,exceptions,7
rtr_port,hold_slack_ns,0.011513
rtr_port,period_ns,7.41
rtr_port,power_mw,85.3508
rtr_port,setup_slack_ns,-0.040827
rtr_port,synth_cells,21749
rtr_port,timed_endpoints,35226
rtr_port,wire_length_um,2.75621e+06
rtr_top,bench_port_flits_per_cycle,0.9997
rtr_top,bench_transit_cycles,9
rtr_top,cell_area_um2,553506
rtr_top,core_area_um2,9.23892e+06
rtr_top,die_area_um2,9.78563e+06
rtr_top,excepted_endpoints,368
rtr_top,exceptions,13
rtr_top,hold_slack_ns,-0.026831
rtr_top,max_delays_ns,7.41
rtr_top,period_ns,7.41
rtr_top,power_mw,401.311
rtr_top,setup_slack_ns,-2.39789
rtr_top,synth_cells,27869
rtr_top,timed_endpoints,28035
rtr_top,wire_length_um,3.69277e+06
