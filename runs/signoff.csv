name,figure,value
rau,bench_pair_adds_per_kcycle,1000
rau,bench_single_adds_per_kcycle,500
rau,bench_spread_adds_per_kcycle,1000
rau,cell_area_um2,9664.43
rau,core_area_um2,32390.7
rau,die_area_um2,33184.2
rau,excepted_endpoints,0
rau,exceptions,2
rau,hold_slack_ns,0.007292
rau,period_ns,1.176
rau,power_mw,54.913
rau,setup_slack_ns,0.059437
rau,synth_cells,50104
rau,timed_endpoints,57448
rau,wire_length_um,528110
