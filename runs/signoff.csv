name,figure,value
wde,bench_pass_cycles,576
wde,bench_stall_cycles,0
wde,cell_area_um2,11709.2
wde,core_area_um2,31760.6
wde,die_area_um2,32551
wde,excepted_endpoints,388
wde,exceptions,10
wde,hold_slack_ns,0.004309
wde,max_delays_ns,1.5
wde,period_ns,1
wde,power_mw,63.5008
wde,setup_slack_ns,0.00886
wde,synth_cells,81215
wde,timed_endpoints,35038
wde,wire_length_um,392685
