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
wde_eco,bench_pass_cycles,576
wde_eco,bench_stall_cycles,0
wde_eco,cell_area_um2,9563.79
wde_eco,core_area_um2,29235.6
wde_eco,die_area_um2,29994.2
wde_eco,excepted_endpoints,644
wde_eco,exceptions,10
wde_eco,hold_slack_ns,0.004947
wde_eco,max_delays_ns,1.5
wde_eco,period_ns,1
wde_eco,power_mw,60.4031
wde_eco,setup_slack_ns,0.004749
wde_eco,synth_cells,66893
wde_eco,timed_endpoints,35498
wde_eco,wire_length_um,356599
