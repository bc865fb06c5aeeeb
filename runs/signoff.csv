name,figure,value
pcu,bench_cycles,23946
pcu,bench_lanes,6
pcu,bench_pair_tests_per_cycle,5.47
pcu,bench_survivor_pct,25.51
pcu,cell_area_um2,9967.31
pcu,core_area_um2,22086.7
pcu,die_area_um2,22963.9
pcu,excepted_endpoints,1699
pcu,exceptions,25
pcu,hold_slack_ns,0.004384
pcu,max_delays_ns,0.8889
pcu,pair_tests_per_lane,0.911667
pcu,period_ns,0.8889
pcu,power_mw,73.9161
pcu,setup_slack_ns,0.012275
pcu,synth_cells,61525
pcu,timed_endpoints,36210
pcu,wire_length_um,585911
pcu_recovered,bench_cycles,23946
pcu_recovered,bench_lanes,6
pcu_recovered,bench_pair_tests_per_cycle,5.47
pcu_recovered,bench_survivor_pct,25.51
pcu_recovered,cell_area_um2,9967.31
pcu_recovered,core_area_um2,22086.7
pcu_recovered,die_area_um2,22963.9
pcu_recovered,excepted_endpoints,1699
pcu_recovered,exceptions,25
pcu_recovered,hold_slack_ns,0.004384
pcu_recovered,max_delays_ns,0.8889
pcu_recovered,pair_tests_per_lane,0.911667
pcu_recovered,period_ns,0.8889
pcu_recovered,power_mw,73.7397
pcu_recovered,setup_slack_ns,0.012305
pcu_recovered,synth_cells,61525
pcu_recovered,timed_endpoints,36210
pcu_recovered,wire_length_um,585911
