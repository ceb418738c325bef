name,figure,value
cluster_refiner,bench_event_latency_cycles,1692
cluster_refiner,bench_pair_cycles,282
cluster_refiner,cell_area_um2,10568
cluster_refiner,core_area_um2,34618.8
cluster_refiner,die_area_um2,36279.7
cluster_refiner,excepted_endpoints,5668
cluster_refiner,exceptions,10
cluster_refiner,hold_slack_ns,0.009824
cluster_refiner,logic_power_mw,23.8705
cluster_refiner,max_delays_ns,3.566
cluster_refiner,period_ns,0.709
cluster_refiner,power_mw,180.787
cluster_refiner,setup_slack_ns,0.107211
cluster_refiner,synth_cells,49196
cluster_refiner,timed_endpoints,66978
cluster_refiner,wire_length_um,482581
cluster_refiner_1600,bench_event_latency_cycles,1600
cluster_refiner_1600,bench_pair_cycles,282
cluster_refiner_1600,cell_area_um2,10568
cluster_refiner_1600,core_area_um2,34618.8
cluster_refiner_1600,die_area_um2,36279.7
cluster_refiner_1600,excepted_endpoints,5668
cluster_refiner_1600,exceptions,10
cluster_refiner_1600,hold_slack_ns,0.009824
cluster_refiner_1600,logic_power_mw,26.9721
cluster_refiner_1600,max_delays_ns,3.482
cluster_refiner_1600,period_ns,0.625
cluster_refiner_1600,power_mw,204.656
cluster_refiner_1600,setup_slack_ns,0.023211
cluster_refiner_1600,synth_cells,49196
cluster_refiner_1600,timed_endpoints,66978
cluster_refiner_1600,wire_length_um,482581
cluster_refiner_eco,bench_event_latency_cycles,1692
cluster_refiner_eco,bench_pair_cycles,282
cluster_refiner_eco,cell_area_um2,10505.3
cluster_refiner_eco,core_area_um2,34618.8
cluster_refiner_eco,die_area_um2,36279.7
cluster_refiner_eco,excepted_endpoints,5668
cluster_refiner_eco,exceptions,10
cluster_refiner_eco,hold_slack_ns,0.009812
cluster_refiner_eco,logic_power_mw,24.085
cluster_refiner_eco,max_delays_ns,3.566
cluster_refiner_eco,period_ns,0.709
cluster_refiner_eco,power_mw,180.997
cluster_refiner_eco,setup_slack_ns,0.104907
cluster_refiner_eco,synth_cells,49126
cluster_refiner_eco,timed_endpoints,66888
cluster_refiner_eco,wire_length_um,480862
cluster_refiner_eco_1600,bench_event_latency_cycles,1692
cluster_refiner_eco_1600,bench_pair_cycles,282
cluster_refiner_eco_1600,cell_area_um2,10505.3
cluster_refiner_eco_1600,core_area_um2,34618.8
cluster_refiner_eco_1600,die_area_um2,36279.7
cluster_refiner_eco_1600,excepted_endpoints,5668
cluster_refiner_eco_1600,exceptions,10
cluster_refiner_eco_1600,hold_slack_ns,0.009812
cluster_refiner_eco_1600,logic_power_mw,27.1266
cluster_refiner_eco_1600,max_delays_ns,3.482
cluster_refiner_eco_1600,period_ns,0.625
cluster_refiner_eco_1600,power_mw,204.805
cluster_refiner_eco_1600,setup_slack_ns,0.020907
cluster_refiner_eco_1600,synth_cells,49126
cluster_refiner_eco_1600,timed_endpoints,66888
cluster_refiner_eco_1600,wire_length_um,480862
cluster_refiner_two_engine,bench_event_latency_cycles,2538
cluster_refiner_two_engine,bench_pair_cycles,564
cluster_refiner_two_engine,cell_area_um2,7644.37
cluster_refiner_two_engine,core_area_um2,20659.3
cluster_refiner_two_engine,die_area_um2,21947
cluster_refiner_two_engine,excepted_endpoints,3640
cluster_refiner_two_engine,exceptions,10
cluster_refiner_two_engine,hold_slack_ns,0.009363
cluster_refiner_two_engine,logic_power_mw,14.2152
cluster_refiner_two_engine,max_delays_ns,3.566
cluster_refiner_two_engine,period_ns,0.709
cluster_refiner_two_engine,power_mw,92.6672
cluster_refiner_two_engine,setup_slack_ns,0.024938
cluster_refiner_two_engine,synth_cells,34218
cluster_refiner_two_engine,timed_endpoints,50896
cluster_refiner_two_engine,wire_length_um,291455
