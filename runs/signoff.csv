name,figure,value
rtr_port,bench_port_flits_per_cycle,0.9997
rtr_port,bench_transit_cycles,9
rtr_port,cell_area_um2,656827
rtr_port,core_area_um2,1.74227e+06
rtr_port,die_area_um2,1.77457e+06
rtr_port,excepted_endpoints,0
rtr_port,exceptions,7
rtr_port,hold_slack_ns,0.086224
rtr_port,period_ns,7.41
rtr_port,power_mw,86.2695
rtr_port,setup_slack_ns,0.083811
rtr_port,synth_cells,21749
rtr_port,timed_endpoints,35226
rtr_port,wire_length_um,2.73486e+06
rtr_top,bench_port_flits_per_cycle,0.9997
rtr_top,bench_transit_cycles,9
rtr_top,cell_area_um2,589636
rtr_top,core_area_um2,9.30196e+06
rtr_top,die_area_um2,9.75375e+06
rtr_top,excepted_endpoints,368
rtr_top,exceptions,13
rtr_top,hold_slack_ns,0.05478
rtr_top,max_delays_ns,7.41
rtr_top,outline_aspect,1.40964
rtr_top,period_ns,7.41
rtr_top,power_mw,412.423
rtr_top,setup_slack_ns,-0.754008
rtr_top,synth_cells,27964
rtr_top,timed_endpoints,28627
rtr_top,wire_length_um,4.50716e+06
