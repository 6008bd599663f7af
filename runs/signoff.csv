name,figure,value
dsce,bench_cycles_per_block,32
dsce,bench_latency_cycles,24
dsce,cell_area_um2,10993.9
dsce,core_area_um2,27353.5
dsce,die_area_um2,28186.3
dsce,excepted_endpoints,293
dsce,exceptions,10
dsce,hold_slack_ns,0.009328
dsce,max_delays_ns,4.082
dsce,period_ns,0.941
dsce,power_mw,38.3417
dsce,setup_slack_ns,0.11691
dsce,synth_cells,60809
dsce,timed_endpoints,62348
dsce,wire_length_um,665033
dsce_1200,bench_cycles_per_block,32
dsce_1200,bench_latency_cycles,24
dsce_1200,cell_area_um2,10993.9
dsce_1200,core_area_um2,27353.5
dsce_1200,die_area_um2,28186.3
dsce_1200,excepted_endpoints,293
dsce_1200,exceptions,10
dsce_1200,hold_slack_ns,0.009328
dsce_1200,logic_leakage_mw,0.0782947
dsce_1200,logic_power_mw,4.47172
dsce_1200,max_delays_ns,3.866
dsce_1200,period_ns,0.833
dsce_1200,power_mw,43.1185
dsce_1200,setup_slack_ns,0.00891
dsce_1200,synth_cells,60809
dsce_1200,timed_endpoints,62348
dsce_1200,wire_length_um,665033
dsce_1k,bench_cycles_per_block,32
dsce_1k,bench_latency_cycles,24
dsce_1k,cell_area_um2,10407.2
dsce_1k,core_area_um2,23479.3
dsce_1k,die_area_um2,24251.4
dsce_1k,excepted_endpoints,293
dsce_1k,exceptions,10
dsce_1k,hold_slack_ns,0.007234
dsce_1k,max_delays_ns,4.082
dsce_1k,period_ns,0.941
dsce_1k,power_mw,38.1182
dsce_1k,setup_slack_ns,0.007002
dsce_1k,synth_cells,57603
dsce_1k,timed_endpoints,62304
dsce_1k,wire_length_um,573348
