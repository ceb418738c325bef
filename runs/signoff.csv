name,figure,value
cluster_refiner,bench_event_latency_cycles,1692
cluster_refiner,bench_pair_cycles,282
cluster_refiner,cell_area_um2,11072.7
cluster_refiner,core_area_um2,34618.8
cluster_refiner,die_area_um2,36279.7
cluster_refiner,excepted_endpoints,5668
cluster_refiner,exceptions,10
cluster_refiner,hold_slack_ns,0.003974
cluster_refiner,max_delays_ns,3.566
cluster_refiner,period_ns,0.709
cluster_refiner,power_mw,179.964
cluster_refiner,setup_slack_ns,0.022246
cluster_refiner,synth_cells,58108
cluster_refiner,timed_endpoints,62958
cluster_refiner,wire_length_um,493105
