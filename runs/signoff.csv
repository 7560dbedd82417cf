name,figure,value
fse_front,bench_cycles,15279
fse_front,bench_gates_per_kcycle,1000
fse_front,bench_latency_cycles,20
fse_front,bench_merged_per_kcycle,32000
fse_front,cell_area_um2,11691.3
fse_front,core_area_um2,37324.2
fse_front,die_area_um2,37324.2
fse_front,excepted_endpoints,0
fse_front,exceptions,1
fse_front,hold_slack_ns,0.00268
fse_front,period_ns,0.833
fse_front,power_mw,111.96
fse_front,setup_slack_ns,0.010285
fse_front,synth_cells,52260
fse_front,timed_endpoints,95909
fse_front,wire_length_um,709777
fse_lane,bench_cycles,15279
fse_lane,bench_gates_per_kcycle,1000
fse_lane,bench_latency_cycles,20
fse_lane,bench_merged_per_kcycle,32000
fse_lane,cell_area_um2,11444.5
fse_lane,core_area_um2,26956.8
fse_lane,die_area_um2,26956.8
fse_lane,excepted_endpoints,0
fse_lane,exceptions,1
fse_lane,hold_slack_ns,0.010219
fse_lane,period_ns,0.833
fse_lane,power_mw,96.9479
fse_lane,setup_slack_ns,0.000423
fse_lane,synth_cells,60521
fse_lane,timed_endpoints,77089
fse_lane,wire_length_um,546513
fse_tile,bench_cycles,15279
fse_tile,bench_gates_per_kcycle,1000
fse_tile,bench_latency_cycles,20
fse_tile,bench_merged_per_kcycle,32000
fse_tile,cell_area_um2,9488.23
fse_tile,core_area_um2,216674
fse_tile,die_area_um2,216674
fse_tile,excepted_endpoints,48
fse_tile,exceptions,3
fse_tile,hold_slack_ns,0.011244
fse_tile,period_ns,0.833
fse_tile,power_mw,505.743
fse_tile,setup_slack_ns,0.004903
fse_tile,synth_cells,36958
fse_tile,timed_endpoints,77572
fse_tile,wire_length_um,765157
