name,figure,value
rob_channel,bench_head_latency_cycles,6
rob_channel,bench_port_cycles_per_line,2
rob_channel,cell_area_um2,4767.11
rob_channel,core_area_um2,8175.53
rob_channel,die_area_um2,8395.41
rob_channel,excepted_endpoints,9699
rob_channel,exceptions,19
rob_channel,hold_slack_ns,0.004363
rob_channel,max_delays_ns,12.191
rob_channel,period_ns,0.941
rob_channel,power_mw,6.54272
rob_channel,setup_slack_ns,0.129945
rob_channel,synth_cells,19688
rob_channel,timed_endpoints,34176
rob_channel,wire_length_um,166384
rob_top,bench_head_latency_cycles,6
rob_top,bench_port_cycles_per_line,2
rob_top,cell_area_um2,12827.4
rob_top,core_area_um2,35899
rob_top,die_area_um2,74555.5
rob_top,excepted_endpoints,18132
rob_top,exceptions,17
rob_top,hold_slack_ns,0.020746
rob_top,max_delays_ns,10.941
rob_top,period_ns,0.941
rob_top,power_mw,86.0463
rob_top,setup_slack_ns,0.027799
rob_top,synth_cells,58998
rob_top,timed_endpoints,80344
rob_top,wire_length_um,941632
