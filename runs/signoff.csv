name,figure,value
dsce,bench_cycles_per_block,32
dsce,bench_latency_cycles,24
dsce,cell_area_um2,9899
dsce,core_area_um2,27353.5
dsce,die_area_um2,28186.3
dsce,excepted_endpoints,289
dsce,exceptions,10
dsce,hold_slack_ns,0.002732
dsce,max_delays_ns,4.082
dsce,period_ns,0.941
dsce,power_mw,60.3959
dsce,setup_slack_ns,0.01969
dsce,synth_cells,55384
dsce,timed_endpoints,55662
dsce,wire_length_um,604629
dsce-eco,bench_cycles_per_block,32
dsce-eco,bench_latency_cycles,24
dsce-eco,cell_area_um2,9899
dsce-eco,core_area_um2,27353.5
dsce-eco,die_area_um2,28186.3
dsce-eco,excepted_endpoints,291
dsce-eco,exceptions,10
dsce-eco,hold_slack_ns,0.002732
dsce-eco,max_delays_ns,4.082
dsce-eco,period_ns,0.941
dsce-eco,power_mw,60.396
dsce-eco,setup_slack_ns,0.01969
dsce-eco,synth_cells,59156
dsce-eco,timed_endpoints,55667
dsce-eco,wire_length_um,604736
