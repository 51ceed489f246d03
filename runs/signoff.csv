name,figure,value
rtu_tile,bench_cycles,16644
rtu_tile,bench_results_alpha,7
rtu_tile,bench_results_clear,1010
rtu_tile,bench_results_opaque,1031
rtu_tile,bench_tests_per_cycle,11.237
rtu_tile,cell_area_um2,5460.17
rtu_tile,core_area_um2,7817.1
rtu_tile,die_area_um2,8226.62
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.004848
rtu_tile,period_ns,0.709
rtu_tile,power_mw,26.2449
rtu_tile,setup_slack_ns,0.02044
rtu_tile,synth_cells,32138
rtu_tile,timed_endpoints,21628
rtu_tile,wire_length_um,123004
rtu_top,bench_cycles,16644
rtu_top,bench_results_alpha,7
rtu_top,bench_results_clear,1010
rtu_top,bench_results_opaque,1031
rtu_top,bench_tests_per_cycle,11.237
rtu_top,bench_tests_per_cycle_all_pairs,11.005
rtu_top,cell_area_um2,31602.6
rtu_top,core_area_um2,184856
rtu_top,die_area_um2,186832
rtu_top,excepted_endpoints,16290
rtu_top,exceptions,12
rtu_top,hold_slack_ns,0.009812
rtu_top,max_delays_ns,13.209
rtu_top,period_ns,0.709
rtu_top,power_mw,411.737
rtu_top,setup_slack_ns,0.004511
rtu_top,synth_cells,156073
rtu_top,timed_endpoints,156329
rtu_top,wire_length_um,2.51115e+06
