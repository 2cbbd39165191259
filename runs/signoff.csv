name,figure,value
stash_bridge,bench_hot_slice_gbps,48
stash_bridge,bench_ingress_latency_cycles,9
stash_bridge,bench_mbist_cycles,2603
stash_bridge,bench_occupancy_loop_cycles,4
stash_bridge,bench_stash_gbps,48.01
stash_bridge,cell_area_um2,3896.52
stash_bridge,core_area_um2,165633
stash_bridge,die_area_um2,165753
stash_bridge,excepted_endpoints,138
stash_bridge,exceptions,16
stash_bridge,hold_slack_ns,2.6e-05
stash_bridge,max_delays_ns,0.6667
stash_bridge,period_ns,0.6667
stash_bridge,power_mw,306.699
stash_bridge,setup_slack_ns,0.010372
stash_bridge,synth_cells,9127
stash_bridge,timed_endpoints,66974
stash_bridge,wire_length_um,470342
stash_partition,bench_hot_slice_gbps,48
stash_partition,bench_ingress_latency_cycles,9
stash_partition,bench_mbist_cycles,2603
stash_partition,bench_occupancy_loop_cycles,4
stash_partition,bench_stash_gbps,48.01
stash_partition,cell_area_um2,5197.2
stash_partition,core_area_um2,15849
stash_partition,die_area_um2,16422.9
stash_partition,excepted_endpoints,0
stash_partition,exceptions,8
stash_partition,hold_slack_ns,0.003723
stash_partition,period_ns,0.6667
stash_partition,power_mw,34.9739
stash_partition,setup_slack_ns,0.005938
stash_partition,synth_cells,22311
stash_partition,timed_endpoints,65170
stash_partition,wire_length_um,312154
