name,figure,value
pcu,bench_cycles,23946
pcu,bench_lanes,6
pcu,bench_pair_tests_per_cycle,5.47
pcu,bench_survivor_pct,25.51
pcu,cell_area_um2,9949.14
pcu,core_area_um2,22086.7
pcu,die_area_um2,22963.9
pcu,excepted_endpoints,1699
pcu,exceptions,25
pcu,hold_slack_ns,0.002772
pcu,max_delays_ns,0.8889
pcu,pair_tests_per_lane,0.911667
pcu,period_ns,0.8889
pcu,power_mw,73.4838
pcu,setup_slack_ns,0.010042
pcu,synth_cells,61525
pcu,timed_endpoints,36200
pcu,wire_length_um,585963
