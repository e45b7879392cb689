name,figure,value
twe_chip,bench_bank_latency_cycles,4
twe_chip,bench_skip_loop_cycles,7
twe_chip,bench_tests_per_lane_cycle,0.8942
twe_chip,bench_tree_nodes,2048
twe_chip,bench_walk_cycles,53349
twe_chip,cell_area_um2,1.41807e+06
twe_chip,core_area_um2,4.96403e+06
twe_chip,die_area_um2,8.7025e+06
twe_chip,excepted_endpoints,22774
twe_chip,exceptions,24
twe_chip,hold_slack_ns,0.046377
twe_chip,max_delays_ns,8
twe_chip,multicycles,-1
twe_chip,period_ns,8.474
twe_chip,power_mw,166.054
twe_chip,setup_slack_ns,0.093508
twe_chip,synth_cells,57786
twe_chip,timed_endpoints,67541
twe_chip,wire_length_um,5.362e+06
