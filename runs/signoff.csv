name,figure,value
wde,bench_pass_cycles,576
wde,bench_stall_cycles,0
wde,cell_area_um2,9350.77
wde,core_area_um2,29235.6
wde,die_area_um2,29994.2
wde,excepted_endpoints,388
wde,exceptions,10
wde,hold_slack_ns,0.00586
wde,max_delays_ns,1.5
wde,period_ns,1
wde,power_mw,60.163
wde,setup_slack_ns,0.015705
wde,synth_cells,66012
wde,timed_endpoints,34462
wde,wire_length_um,345709
