name,figure,value
sourwood,bench_residual_cycles,6
sourwood,bench_symbol_cycles,26112
sourwood,cell_area_um2,988169
sourwood,core_area_um2,4.99053e+06
sourwood,die_area_um2,8.72612e+06
sourwood,excepted_endpoints,16036
sourwood,exceptions,35
sourwood,hold_slack_ns,0.114048
sourwood,max_delays_ns,48
sourwood,multicycles,76
sourwood,period_ns,8.695
sourwood,power_mw,35.4867
sourwood,setup_slack_ns,0.857628
sourwood,synth_cells,45754
sourwood,timed_endpoints,47425
sourwood,wire_length_um,3.64418e+06
sourwood_1p1,bench_residual_cycles,6
sourwood_1p1,bench_symbol_cycles,26112
sourwood_1p1,cell_area_um2,999303
sourwood_1p1,core_area_um2,4.99053e+06
sourwood_1p1,die_area_um2,8.72612e+06
sourwood_1p1,excepted_endpoints,16036
sourwood_1p1,exceptions,35
sourwood_1p1,hold_slack_ns,0.114048
sourwood_1p1,max_delays_ns,48
sourwood_1p1,multicycles,76
sourwood_1p1,period_ns,8.695
sourwood_1p1,power_mw,35.4915
sourwood_1p1,setup_slack_ns,0.861847
sourwood_1p1,synth_cells,45653
sourwood_1p1,timed_endpoints,47425
sourwood_1p1,wire_length_um,3.65619e+06
sourwood_1p2,bench_residual_cycles,6
sourwood_1p2,bench_symbol_cycles,26112
sourwood_1p2,cell_area_um2,999303
sourwood_1p2,core_area_um2,4.99053e+06
sourwood_1p2,die_area_um2,8.72612e+06
sourwood_1p2,excepted_endpoints,39098
sourwood_1p2,exceptions,42
sourwood_1p2,hold_slack_ns,0.114048
sourwood_1p2,max_delays_ns,48
sourwood_1p2,multicycles,76
sourwood_1p2,period_ns,8.695
sourwood_1p2,power_mw,35.4915
sourwood_1p2,setup_slack_ns,0.861847
sourwood_1p2,synth_cells,45653
sourwood_1p2,timed_endpoints,74979
sourwood_1p2,wire_length_um,3.65619e+06
sourwood_2p0,bench_memtest_end_ns,500762
sourwood_2p0,bench_memtest_start_ns,346262
sourwood_2p0,bench_residual_cycles,6
sourwood_2p0,bench_symbol_cycles,26112
sourwood_2p0,bench_workload_end_ns,4.12286e+06
sourwood_2p0,bench_workload_start_ns,1.04796e+06
sourwood_2p0,cell_area_um2,1.11199e+06
sourwood_2p0,core_area_um2,4.99053e+06
sourwood_2p0,die_area_um2,8.72612e+06
sourwood_2p0,excepted_endpoints,45490
sourwood_2p0,exceptions,42
sourwood_2p0,hold_slack_ns,0.101583
sourwood_2p0,max_delays_ns,48
sourwood_2p0,multicycles,76
sourwood_2p0,period_ns,8.695
sourwood_2p0,power_mw,37.2048
sourwood_2p0,setup_slack_ns,1.00262
sourwood_2p0,synth_cells,48463
sourwood_2p0,timed_endpoints,91082
sourwood_2p0,wire_length_um,4.14934e+06
sourwood_2p1,bench_memtest_end_ns,500762
sourwood_2p1,bench_memtest_start_ns,346262
sourwood_2p1,bench_residual_cycles,6
sourwood_2p1,bench_symbol_cycles,26112
sourwood_2p1,bench_workload_end_ns,4.12286e+06
sourwood_2p1,bench_workload_start_ns,1.04796e+06
sourwood_2p1,cell_area_um2,1.1188e+06
sourwood_2p1,core_area_um2,4.99053e+06
sourwood_2p1,die_area_um2,8.72612e+06
sourwood_2p1,excepted_endpoints,45993
sourwood_2p1,exceptions,42
sourwood_2p1,hold_slack_ns,0.0889
sourwood_2p1,max_delays_ns,48
sourwood_2p1,multicycles,76
sourwood_2p1,period_ns,8.695
sourwood_2p1,power_mw,23.9066
sourwood_2p1,setup_slack_ns,0.193798
sourwood_2p1,synth_cells,48905
sourwood_2p1,timed_endpoints,91885
sourwood_2p1,wire_length_um,4.32238e+06
