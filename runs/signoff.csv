name,figure,value
sourwood,bench_residual_cycles,6
sourwood,bench_symbol_cycles,26112
sourwood,cell_area_um2,936591
sourwood,core_area_um2,4.99053e+06
sourwood,die_area_um2,8.72612e+06
sourwood,excepted_endpoints,16034
sourwood,exceptions,35
sourwood,hold_slack_ns,0.060786
sourwood,max_delays_ns,48
sourwood,multicycles,76
sourwood,period_ns,8.695
sourwood,power_mw,33.6488
sourwood,setup_slack_ns,0.46546
sourwood,synth_cells,45754
sourwood,timed_endpoints,47424
sourwood,wire_length_um,3.72472e+06
