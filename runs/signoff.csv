name,figure,value
rau,bench_pair_adds_per_kcycle,1000
rau,bench_single_adds_per_kcycle,500
rau,bench_spread_adds_per_kcycle,1000
rau,cell_area_um2,9321.74
rau,core_area_um2,32448.1
rau,die_area_um2,33242.4
rau,excepted_endpoints,0
rau,exceptions,2
rau,hold_slack_ns,0.001762
rau,period_ns,1.176
rau,power_mw,55.5901
rau,setup_slack_ns,0.05527
rau,synth_cells,50104
rau,timed_endpoints,57448
rau,wire_length_um,562150
rau_1ghz,bench_pair_adds_per_kcycle,1000
rau_1ghz,bench_single_adds_per_kcycle,500
rau_1ghz,bench_spread_adds_per_kcycle,1000
rau_1ghz,cell_area_um2,9335.3
rau_1ghz,core_area_um2,32448.1
rau_1ghz,die_area_um2,33242.4
rau_1ghz,excepted_endpoints,0
rau_1ghz,exceptions,2
rau_1ghz,hold_slack_ns,0.007194
rau_1ghz,period_ns,1
rau_1ghz,power_mw,65.1244
rau_1ghz,setup_slack_ns,0.021707
rau_1ghz,synth_cells,49705
rau_1ghz,timed_endpoints,57496
rau_1ghz,wire_length_um,547989
rau_1ghz_eco,bench_pair_adds_per_kcycle,1000
rau_1ghz_eco,bench_single_adds_per_kcycle,500
rau_1ghz_eco,bench_spread_adds_per_kcycle,1000
rau_1ghz_eco,cell_area_um2,9443.66
rau_1ghz_eco,core_area_um2,32448.1
rau_1ghz_eco,die_area_um2,33242.4
rau_1ghz_eco,excepted_endpoints,0
rau_1ghz_eco,exceptions,2
rau_1ghz_eco,hold_slack_ns,0.005697
rau_1ghz_eco,period_ns,1
rau_1ghz_eco,power_mw,65.3329
rau_1ghz_eco,setup_slack_ns,0.021674
rau_1ghz_eco,synth_cells,49605
rau_1ghz_eco,timed_endpoints,57660
rau_1ghz_eco,wire_length_um,558956
rau_4bank,bench_pair_adds_per_kcycle,1000
rau_4bank,bench_single_adds_per_kcycle,500
rau_4bank,bench_spread_adds_per_kcycle,1000
rau_4bank,cell_area_um2,7286.87
rau_4bank,core_area_um2,25318.5
rau_4bank,die_area_um2,26020.1
rau_4bank,excepted_endpoints,0
rau_4bank,exceptions,2
rau_4bank,hold_slack_ns,0.005554
rau_4bank,period_ns,1.176
rau_4bank,power_mw,44.7156
rau_4bank,setup_slack_ns,0.054021
rau_4bank,synth_cells,38356
rau_4bank,timed_endpoints,47170
rau_4bank,wire_length_um,407687
rau_eco,bench_pair_adds_per_kcycle,1000
rau_eco,bench_single_adds_per_kcycle,500
rau_eco,bench_spread_adds_per_kcycle,1000
rau_eco,cell_area_um2,9344.34
rau_eco,core_area_um2,32448.1
rau_eco,die_area_um2,33242.4
rau_eco,excepted_endpoints,0
rau_eco,exceptions,2
rau_eco,hold_slack_ns,0.001733
rau_eco,period_ns,1.176
rau_eco,power_mw,55.6254
rau_eco,setup_slack_ns,0.052456
rau_eco,synth_cells,49689
rau_eco,timed_endpoints,57496
rau_eco,wire_length_um,567803
rau_eco2,bench_pair_adds_per_kcycle,1000
rau_eco2,bench_single_adds_per_kcycle,500
rau_eco2,bench_spread_adds_per_kcycle,1000
rau_eco2,cell_area_um2,9437.78
rau_eco2,core_area_um2,32448.1
rau_eco2,die_area_um2,33242.4
rau_eco2,excepted_endpoints,0
rau_eco2,exceptions,2
rau_eco2,hold_slack_ns,0.005825
rau_eco2,period_ns,1.176
rau_eco2,power_mw,55.774
rau_eco2,setup_slack_ns,0.048138
rau_eco2,synth_cells,50431
rau_eco2,timed_endpoints,57660
rau_eco2,wire_length_um,576969
rau_pair,bench_east_pair_adds_per_kcycle,1000
rau_pair,bench_east_single_adds_per_kcycle,500
rau_pair,bench_east_spread_adds_per_kcycle,1000
rau_pair,bench_west_pair_adds_per_kcycle,1000
rau_pair,bench_west_single_adds_per_kcycle,500
rau_pair,bench_west_spread_adds_per_kcycle,1000
rau_pair,cell_area_um2,87.9757
rau_pair,core_area_um2,76055.1
rau_pair,die_area_um2,76907.8
rau_pair,excepted_endpoints,0
rau_pair,exceptions,2
rau_pair,hold_slack_ns,0.026462
rau_pair,period_ns,1.176
rau_pair,power_mw,111.485
rau_pair,setup_slack_ns,0.23435
rau_pair,synth_cells,0
rau_pair,timed_endpoints,2844
rau_pair,wire_length_um,16351.8
rau_pair_1ghz,bench_east_pair_adds_per_kcycle,1000
rau_pair_1ghz,bench_east_single_adds_per_kcycle,500
rau_pair_1ghz,bench_east_spread_adds_per_kcycle,1000
rau_pair_1ghz,bench_west_pair_adds_per_kcycle,1000
rau_pair_1ghz,bench_west_single_adds_per_kcycle,500
rau_pair_1ghz,bench_west_spread_adds_per_kcycle,1000
rau_pair_1ghz,cell_area_um2,87.9757
rau_pair_1ghz,core_area_um2,76055.1
rau_pair_1ghz,die_area_um2,76907.8
rau_pair_1ghz,excepted_endpoints,0
rau_pair_1ghz,exceptions,2
rau_pair_1ghz,hold_slack_ns,0.026638
rau_pair_1ghz,period_ns,1
rau_pair_1ghz,power_mw,130.608
rau_pair_1ghz,setup_slack_ns,0.141547
rau_pair_1ghz,synth_cells,0
rau_pair_1ghz,timed_endpoints,2844
rau_pair_1ghz,wire_length_um,16351.8
rau_pair_1ghz_eco,bench_east_pair_adds_per_kcycle,1000
rau_pair_1ghz_eco,bench_east_single_adds_per_kcycle,500
rau_pair_1ghz_eco,bench_east_spread_adds_per_kcycle,1000
rau_pair_1ghz_eco,bench_west_pair_adds_per_kcycle,1000
rau_pair_1ghz_eco,bench_west_single_adds_per_kcycle,500
rau_pair_1ghz_eco,bench_west_spread_adds_per_kcycle,1000
rau_pair_1ghz_eco,cell_area_um2,87.9757
rau_pair_1ghz_eco,core_area_um2,76055.1
rau_pair_1ghz_eco,die_area_um2,76907.8
rau_pair_1ghz_eco,excepted_endpoints,0
rau_pair_1ghz_eco,exceptions,2
rau_pair_1ghz_eco,hold_slack_ns,0.026763
rau_pair_1ghz_eco,period_ns,1
rau_pair_1ghz_eco,power_mw,131.025
rau_pair_1ghz_eco,setup_slack_ns,0.085358
rau_pair_1ghz_eco,synth_cells,0
rau_pair_1ghz_eco,timed_endpoints,2844
rau_pair_1ghz_eco,wire_length_um,16351.8
rau_pair_4bank,bench_east_pair_adds_per_kcycle,1000
rau_pair_4bank,bench_east_single_adds_per_kcycle,500
rau_pair_4bank,bench_east_spread_adds_per_kcycle,1000
rau_pair_4bank,bench_west_pair_adds_per_kcycle,1000
rau_pair_4bank,bench_west_single_adds_per_kcycle,500
rau_pair_4bank,bench_west_spread_adds_per_kcycle,1000
rau_pair_4bank,cell_area_um2,87.9757
rau_pair_4bank,core_area_um2,60513.4
rau_pair_4bank,die_area_um2,61273.3
rau_pair_4bank,excepted_endpoints,0
rau_pair_4bank,exceptions,2
rau_pair_4bank,hold_slack_ns,0.028818
rau_pair_4bank,period_ns,1.176
rau_pair_4bank,power_mw,89.7299
rau_pair_4bank,setup_slack_ns,0.247012
rau_pair_4bank,synth_cells,0
rau_pair_4bank,timed_endpoints,2844
rau_pair_4bank,wire_length_um,16335.1
rau_pair_eco,bench_east_pair_adds_per_kcycle,1000
rau_pair_eco,bench_east_single_adds_per_kcycle,500
rau_pair_eco,bench_east_spread_adds_per_kcycle,1000
rau_pair_eco,bench_west_pair_adds_per_kcycle,1000
rau_pair_eco,bench_west_single_adds_per_kcycle,500
rau_pair_eco,bench_west_spread_adds_per_kcycle,1000
rau_pair_eco,cell_area_um2,87.9757
rau_pair_eco,core_area_um2,76055.1
rau_pair_eco,die_area_um2,76907.8
rau_pair_eco,excepted_endpoints,0
rau_pair_eco,exceptions,2
rau_pair_eco,hold_slack_ns,0.026519
rau_pair_eco,period_ns,1.176
rau_pair_eco,power_mw,111.556
rau_pair_eco,setup_slack_ns,0.234365
rau_pair_eco,synth_cells,0
rau_pair_eco,timed_endpoints,2844
rau_pair_eco,wire_length_um,16351.8
rau_pair_eco2,bench_east_pair_adds_per_kcycle,1000
rau_pair_eco2,bench_east_single_adds_per_kcycle,500
rau_pair_eco2,bench_east_spread_adds_per_kcycle,1000
rau_pair_eco2,bench_west_pair_adds_per_kcycle,1000
rau_pair_eco2,bench_west_single_adds_per_kcycle,500
rau_pair_eco2,bench_west_spread_adds_per_kcycle,1000
rau_pair_eco2,cell_area_um2,87.9757
rau_pair_eco2,core_area_um2,76055.1
rau_pair_eco2,die_area_um2,76907.8
rau_pair_eco2,excepted_endpoints,0
rau_pair_eco2,exceptions,2
rau_pair_eco2,hold_slack_ns,0.023966
rau_pair_eco2,period_ns,1.176
rau_pair_eco2,power_mw,111.853
rau_pair_eco2,setup_slack_ns,0.120726
rau_pair_eco2,synth_cells,0
rau_pair_eco2,timed_endpoints,2844
rau_pair_eco2,wire_length_um,16351.8
