name,figure,value
stash_bridge,bench_hot_slice_gbps,48
stash_bridge,bench_ingress_latency_cycles,9
stash_bridge,bench_mbist_cycles,2603
stash_bridge,bench_occupancy_loop_cycles,4
stash_bridge,bench_stash_gbps,48.01
stash_bridge,cell_area_um2,3833.05
stash_bridge,core_area_um2,165633
stash_bridge,die_area_um2,165753
stash_bridge,excepted_endpoints,138
stash_bridge,exceptions,16
stash_bridge,hold_slack_ns,0.003519
stash_bridge,max_delays_ns,0.6667
stash_bridge,period_ns,0.6667
stash_bridge,power_mw,302.513
stash_bridge,setup_slack_ns,0.012067
stash_bridge,synth_cells,9236
stash_bridge,timed_endpoints,67002
stash_bridge,wire_length_um,470018
stash_partition,bench_hot_slice_gbps,48
stash_partition,bench_ingress_latency_cycles,9
stash_partition,bench_mbist_cycles,2603
stash_partition,bench_occupancy_loop_cycles,4
stash_partition,bench_stash_gbps,48.01
stash_partition,cell_area_um2,5154.9
stash_partition,core_area_um2,15849
stash_partition,die_area_um2,16422.9
stash_partition,excepted_endpoints,0
stash_partition,exceptions,8
stash_partition,hold_slack_ns,0.005063
stash_partition,period_ns,0.6667
stash_partition,power_mw,34.4813
stash_partition,setup_slack_ns,0.00668
stash_partition,synth_cells,22436
stash_partition,timed_endpoints,65170
stash_partition,wire_length_um,314077
