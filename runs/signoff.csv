name,figure,value
wde,bench_pass_cycles,576
wde,bench_stall_cycles,0
wde,cell_area_um2,11626.9
wde,core_area_um2,31760.6
wde,die_area_um2,32551
wde,excepted_endpoints,388
wde,exceptions,10
wde,hold_slack_ns,0.003543
wde,max_delays_ns,1.5
wde,period_ns,1
wde,power_mw,63.5265
wde,setup_slack_ns,0.006189
wde,synth_cells,81236
wde,timed_endpoints,35038
wde,wire_length_um,389347
