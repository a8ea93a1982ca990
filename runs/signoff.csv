name,figure,value
cluster,bench_cycles,26438
cluster,bench_full_from_ns,11083.4
cluster,bench_full_to_ns,15810.1
cluster,bench_idle_from_ns,9316.99
cluster,bench_idle_to_ns,10102.4
cluster,bench_triplets_per_cycle,1.9226
cluster,cell_area_um2,5329.02
cluster,core_area_um2,205345
cluster,die_area_um2,205780
cluster,excepted_endpoints,928
cluster,exceptions,20
cluster,hold_slack_ns,0.009297
cluster,max_delays_ns,0.714
cluster,period_ns,0.714
cluster,power_mw,690.124
cluster,setup_slack_ns,0.019772
cluster,synth_cells,18053
cluster,timed_endpoints,41240
cluster,wire_length_um,649127
cluster_1600,bench_cycles,26605
cluster_1600,bench_full_from_ns,9805.34
cluster_1600,bench_full_to_ns,13942.8
cluster_1600,bench_idle_from_ns,8245.67
cluster_1600,bench_idle_to_ns,8934.27
cluster_1600,bench_triplets_per_cycle,1.9226
cluster_1600,cell_area_um2,5359.83
cluster_1600,core_area_um2,205345
cluster_1600,die_area_um2,205780
cluster_1600,excepted_endpoints,928
cluster_1600,exceptions,20
cluster_1600,hold_slack_ns,0.002188
cluster_1600,max_delays_ns,0.625
cluster_1600,period_ns,0.625
cluster_1600,power_mw,793.681
cluster_1600,setup_slack_ns,0.006286
cluster_1600,synth_cells,17987
cluster_1600,timed_endpoints,41240
cluster_1600,wire_length_um,674125
cluster_1600_eco1,bench_cycles,26605
cluster_1600_eco1,bench_full_from_ns,9805.34
cluster_1600_eco1,bench_full_to_ns,13942.8
cluster_1600_eco1,bench_idle_from_ns,8245.67
cluster_1600_eco1,bench_idle_to_ns,8934.27
cluster_1600_eco1,bench_triplets_per_cycle,1.9226
cluster_1600_eco1,cell_area_um2,5381.99
cluster_1600_eco1,core_area_um2,205345
cluster_1600_eco1,die_area_um2,205780
cluster_1600_eco1,excepted_endpoints,932
cluster_1600_eco1,exceptions,20
cluster_1600_eco1,hold_slack_ns,0.004383
cluster_1600_eco1,max_delays_ns,0.625
cluster_1600_eco1,period_ns,0.625
cluster_1600_eco1,power_mw,793.887
cluster_1600_eco1,setup_slack_ns,0.004029
cluster_1600_eco1,synth_cells,18005
cluster_1600_eco1,timed_endpoints,41272
cluster_1600_eco1,wire_length_um,675004
cluster_1600_eco2,bench_cycles,26605
cluster_1600_eco2,bench_full_from_ns,9805.34
cluster_1600_eco2,bench_full_to_ns,13942.8
cluster_1600_eco2,bench_idle_from_ns,8245.67
cluster_1600_eco2,bench_idle_to_ns,8934.27
cluster_1600_eco2,bench_triplets_per_cycle,1.9226
cluster_1600_eco2,cell_area_um2,5457.05
cluster_1600_eco2,core_area_um2,205345
cluster_1600_eco2,die_area_um2,205780
cluster_1600_eco2,excepted_endpoints,932
cluster_1600_eco2,exceptions,20
cluster_1600_eco2,hold_slack_ns,0.004434
cluster_1600_eco2,max_delays_ns,0.625
cluster_1600_eco2,period_ns,0.625
cluster_1600_eco2,power_mw,10.9133
cluster_1600_eco2,setup_slack_ns,0.003931
cluster_1600_eco2,synth_cells,18005
cluster_1600_eco2,timed_endpoints,41272
cluster_1600_eco2,wire_length_um,675511
cluster_1600_eco3,bench_cycles,26605
cluster_1600_eco3,bench_full_from_ns,9805.34
cluster_1600_eco3,bench_full_to_ns,13942.8
cluster_1600_eco3,bench_idle_from_ns,8245.67
cluster_1600_eco3,bench_idle_to_ns,8934.27
cluster_1600_eco3,bench_triplets_per_cycle,1.9226
cluster_1600_eco3,cell_area_um2,5466.1
cluster_1600_eco3,core_area_um2,205345
cluster_1600_eco3,die_area_um2,205780
cluster_1600_eco3,excepted_endpoints,932
cluster_1600_eco3,exceptions,20
cluster_1600_eco3,hold_slack_ns,0.004468
cluster_1600_eco3,max_delays_ns,0.625
cluster_1600_eco3,period_ns,0.625
cluster_1600_eco3,power_mw,793.897
cluster_1600_eco3,setup_slack_ns,0.003915
cluster_1600_eco3,synth_cells,18023
cluster_1600_eco3,timed_endpoints,41276
cluster_1600_eco3,wire_length_um,676516
cluster_eco1,bench_cycles,26438
cluster_eco1,bench_full_from_ns,11083.4
cluster_eco1,bench_full_to_ns,15810.1
cluster_eco1,bench_idle_from_ns,9316.99
cluster_eco1,bench_idle_to_ns,10102.4
cluster_eco1,bench_triplets_per_cycle,1.9226
cluster_eco1,cell_area_um2,5335.94
cluster_eco1,core_area_um2,205345
cluster_eco1,die_area_um2,205780
cluster_eco1,excepted_endpoints,932
cluster_eco1,exceptions,20
cluster_eco1,hold_slack_ns,0.009296
cluster_eco1,max_delays_ns,0.714
cluster_eco1,period_ns,0.714
cluster_eco1,power_mw,690.153
cluster_eco1,setup_slack_ns,0.019922
cluster_eco1,synth_cells,17996
cluster_eco1,timed_endpoints,41272
cluster_eco1,wire_length_um,650051
cluster_eco2,bench_cycles,26438
cluster_eco2,bench_full_from_ns,11083.4
cluster_eco2,bench_full_to_ns,15810.1
cluster_eco2,bench_idle_from_ns,9316.99
cluster_eco2,bench_idle_to_ns,10102.4
cluster_eco2,bench_triplets_per_cycle,1.9226
cluster_eco2,cell_area_um2,5411
cluster_eco2,core_area_um2,205345
cluster_eco2,die_area_um2,205780
cluster_eco2,excepted_endpoints,932
cluster_eco2,exceptions,20
cluster_eco2,hold_slack_ns,0.009296
cluster_eco2,max_delays_ns,0.714
cluster_eco2,period_ns,0.714
cluster_eco2,power_mw,10.268
cluster_eco2,setup_slack_ns,0.020198
cluster_eco2,synth_cells,17996
cluster_eco2,timed_endpoints,41272
cluster_eco2,wire_length_um,650665
cluster_eco3,bench_cycles,26438
cluster_eco3,bench_full_from_ns,11083.4
cluster_eco3,bench_full_to_ns,15810.1
cluster_eco3,bench_idle_from_ns,9316.99
cluster_eco3,bench_idle_to_ns,10102.4
cluster_eco3,bench_triplets_per_cycle,1.9226
cluster_eco3,cell_area_um2,5420.09
cluster_eco3,core_area_um2,205345
cluster_eco3,die_area_um2,205780
cluster_eco3,excepted_endpoints,932
cluster_eco3,exceptions,20
cluster_eco3,hold_slack_ns,0.009297
cluster_eco3,max_delays_ns,0.714
cluster_eco3,period_ns,0.714
cluster_eco3,power_mw,690.162
cluster_eco3,setup_slack_ns,0.020181
cluster_eco3,synth_cells,18016
cluster_eco3,timed_endpoints,41276
cluster_eco3,wire_length_um,651567
tile,bench_cycles,26438
tile,bench_full_from_ns,11083.4
tile,bench_full_to_ns,15810.1
tile,bench_idle_from_ns,9316.99
tile,bench_idle_to_ns,10102.4
tile,bench_triplets_per_cycle,1.9226
tile,cell_area_um2,16297.5
tile,core_area_um2,43113.6
tile,die_area_um2,44024.6
tile,excepted_endpoints,24
tile,exceptions,4
tile,hold_slack_ns,0.010938
tile,period_ns,0.714
tile,power_mw,169.971
tile,setup_slack_ns,0.019454
tile,synth_cells,87894
tile,timed_endpoints,87242
tile,wire_length_um,800470
tile_1600,bench_cycles,26605
tile_1600,bench_full_from_ns,9805.34
tile_1600,bench_full_to_ns,13942.8
tile_1600,bench_idle_from_ns,8245.67
tile_1600,bench_idle_to_ns,8934.27
tile_1600,bench_triplets_per_cycle,1.9226
tile_1600,cell_area_um2,17142.7
tile_1600,core_area_um2,43113.6
tile_1600,die_area_um2,44024.6
tile_1600,excepted_endpoints,24
tile_1600,exceptions,4
tile_1600,hold_slack_ns,0.00989
tile_1600,period_ns,0.625
tile_1600,power_mw,195.743
tile_1600,setup_slack_ns,0.010393
tile_1600,synth_cells,92856
tile_1600,timed_endpoints,87242
tile_1600,wire_length_um,825085
tile_1600_eco2,bench_cycles,26605
tile_1600_eco2,bench_full_from_ns,9805.34
tile_1600_eco2,bench_full_to_ns,13942.8
tile_1600_eco2,bench_idle_from_ns,8245.67
tile_1600_eco2,bench_idle_to_ns,8934.27
tile_1600_eco2,bench_triplets_per_cycle,1.9226
tile_1600_eco2,cell_area_um2,17272
tile_1600_eco2,core_area_um2,43113.6
tile_1600_eco2,die_area_um2,44024.6
tile_1600_eco2,excepted_endpoints,24
tile_1600_eco2,exceptions,4
tile_1600_eco2,hold_slack_ns,0.00989
tile_1600_eco2,period_ns,0.625
tile_1600_eco2,power_mw,195.745
tile_1600_eco2,setup_slack_ns,0.010393
tile_1600_eco2,synth_cells,92856
tile_1600_eco2,timed_endpoints,87242
tile_1600_eco2,wire_length_um,826074
tile_eco2,bench_cycles,26438
tile_eco2,bench_full_from_ns,11083.4
tile_eco2,bench_full_to_ns,15810.1
tile_eco2,bench_idle_from_ns,9316.99
tile_eco2,bench_idle_to_ns,10102.4
tile_eco2,bench_triplets_per_cycle,1.9226
tile_eco2,cell_area_um2,16414.2
tile_eco2,core_area_um2,43113.6
tile_eco2,die_area_um2,44024.6
tile_eco2,excepted_endpoints,24
tile_eco2,exceptions,4
tile_eco2,hold_slack_ns,0.010933
tile_eco2,period_ns,0.714
tile_eco2,power_mw,169.973
tile_eco2,setup_slack_ns,0.019454
tile_eco2,synth_cells,87894
tile_eco2,timed_endpoints,87242
tile_eco2,wire_length_um,801421
