name,figure,value
rtu_tile,bench_cycles,16195
rtu_tile,bench_results_alpha,7
rtu_tile,bench_results_clear,1010
rtu_tile,bench_results_opaque,1031
rtu_tile,bench_tests_per_cycle,11.547
rtu_tile,cell_area_um2,5460.17
rtu_tile,core_area_um2,7817.1
rtu_tile,die_area_um2,8226.62
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.004848
rtu_tile,period_ns,0.709
rtu_tile,power_mw,26.8679
rtu_tile,setup_slack_ns,0.02044
rtu_tile,synth_cells,32138
rtu_tile,timed_endpoints,21628
rtu_tile,wire_length_um,123004
rtu_top,bench_cycles,16195
rtu_top,bench_results_alpha,7
rtu_top,bench_results_clear,1010
rtu_top,bench_results_opaque,1031
rtu_top,bench_tests_per_cycle,11.547
rtu_top,bench_tests_per_cycle_all_pairs,11.108
rtu_top,cell_area_um2,31665.1
rtu_top,core_area_um2,185842
rtu_top,die_area_um2,187823
rtu_top,excepted_endpoints,5494
rtu_top,exceptions,10
rtu_top,hold_slack_ns,0.008835
rtu_top,max_delays_ns,10.709
rtu_top,period_ns,0.709
rtu_top,power_mw,421.127
rtu_top,setup_slack_ns,0.005971
rtu_top,synth_cells,161615
rtu_top,timed_endpoints,157883
rtu_top,wire_length_um,2.62766e+06
