name,figure,value
wde,bench_pass_cycles,576
wde,bench_stall_cycles,0
wde,cell_area_um2,9544.87
wde,core_area_um2,29689.7
wde,die_area_um2,30454.1
wde,excepted_endpoints,644
wde,exceptions,10
wde,hold_slack_ns,0.002779
wde,max_delays_ns,1.5
wde,period_ns,1
wde,power_mw,59.4176
wde,setup_slack_ns,0.01169
wde,synth_cells,67757
wde,timed_endpoints,35595
wde,wire_length_um,349501
