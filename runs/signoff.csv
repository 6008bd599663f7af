name,figure,value
dsce,bench_cycles_per_block,32
dsce,bench_latency_cycles,24
dsce,cell_area_um2,10843.8
dsce,core_area_um2,27353.5
dsce,die_area_um2,28186.3
dsce,excepted_endpoints,291
dsce,exceptions,10
dsce,hold_slack_ns,0.007064
dsce,max_delays_ns,4.082
dsce,period_ns,0.941
dsce,power_mw,60.941
dsce,setup_slack_ns,0.120665
dsce,synth_cells,59966
dsce,timed_endpoints,62304
dsce,wire_length_um,648800
dsce_1200,bench_cycles_per_block,32
dsce_1200,bench_latency_cycles,24
dsce_1200,cell_area_um2,10940.1
dsce_1200,core_area_um2,27353.5
dsce_1200,die_area_um2,28186.3
dsce_1200,excepted_endpoints,291
dsce_1200,exceptions,10
dsce_1200,hold_slack_ns,0.008449
dsce_1200,max_delays_ns,3.866
dsce_1200,period_ns,0.833
dsce_1200,power_mw,68.7108
dsce_1200,setup_slack_ns,0.021002
dsce_1200,synth_cells,59966
dsce_1200,timed_endpoints,62304
dsce_1200,wire_length_um,655981
