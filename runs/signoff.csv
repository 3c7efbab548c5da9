name,figure,value
rob_channel,bench_head_latency_cycles,6
rob_channel,bench_port_cycles_per_line,2
rob_channel,cell_area_um2,4775.05
rob_channel,core_area_um2,8181.3
rob_channel,die_area_um2,8404.98
rob_channel,excepted_endpoints,1818
rob_channel,exceptions,18
rob_channel,hold_slack_ns,0.006175
rob_channel,max_delays_ns,12.191
rob_channel,period_ns,0.941
rob_channel,power_mw,6.40057
rob_channel,setup_slack_ns,0.120917
rob_channel,synth_cells,19744
rob_channel,timed_endpoints,34176
rob_channel,wire_length_um,170212
rob_top,bench_head_latency_cycles,6
rob_top,bench_port_cycles_per_line,2
rob_top,cell_area_um2,12290
rob_top,core_area_um2,35899
rob_top,die_area_um2,74555.5
rob_top,excepted_endpoints,132
rob_top,exceptions,16
rob_top,hold_slack_ns,0.01391
rob_top,max_delays_ns,10.941
rob_top,period_ns,0.941
rob_top,power_mw,83.2929
rob_top,setup_slack_ns,0.021406
rob_top,synth_cells,55562
rob_top,timed_endpoints,79664
rob_top,wire_length_um,900531
