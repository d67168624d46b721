name,figure,value
rtr_port,bench_port_flits_per_cycle,0.9997
rtr_port,bench_transit_cycles,9
rtr_port,cell_area_um2,656907
rtr_port,core_area_um2,1.74227e+06
rtr_port,die_area_um2,1.77457e+06
rtr_port,excepted_endpoints,0
rtr_port,exceptions,7
rtr_port,hold_slack_ns,0.075623
rtr_port,period_ns,7.41
rtr_port,power_mw,86.3007
rtr_port,setup_slack_ns,0.042961
rtr_port,synth_cells,21749
rtr_port,timed_endpoints,35226
rtr_port,wire_length_um,2.7357e+06
rtr_top,bench_port_flits_per_cycle,0.9997
rtr_top,bench_transit_cycles,9
rtr_top,cell_area_um2,542273
rtr_top,core_area_um2,9.32998e+06
rtr_top,die_area_um2,9.78178e+06
rtr_top,excepted_endpoints,368
rtr_top,exceptions,13
rtr_top,hold_slack_ns,0.075687
rtr_top,max_delays_ns,7.41
rtr_top,period_ns,7.41
rtr_top,power_mw,406.036
rtr_top,setup_slack_ns,0.080219
rtr_top,synth_cells,27869
rtr_top,timed_endpoints,28035
rtr_top,wire_length_um,3.2894e+06
