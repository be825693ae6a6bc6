name,figure,value
vrf,bench_miss_pipe_gap,300
vrf,bench_pair_cycles,16
vrf,bench_power_from_ns,403.368
vrf,bench_power_to_ns,1007.83
vrf,bench_realloc_cycles,4
vrf,cell_area_um2,4337.14
vrf,core_area_um2,163604
vrf,die_area_um2,164434
vrf,excepted_endpoints,14722
vrf,exceptions,10
vrf,hold_slack_ns,0.013276
vrf,max_delays_ns,1.176
vrf,period_ns,1.176
vrf,power_mw,347.42
vrf,setup_slack_ns,0.012512
vrf,synth_cells,20981
vrf,timed_endpoints,44986
vrf,wire_length_um,386481
vrf_eco1,bench_miss_pipe_gap,300
vrf_eco1,bench_pair_cycles,16
vrf_eco1,bench_power_from_ns,403.368
vrf_eco1,bench_power_to_ns,1007.83
vrf_eco1,bench_realloc_cycles,4
vrf_eco1,cell_area_um2,4337.75
vrf_eco1,core_area_um2,163604
vrf_eco1,die_area_um2,164434
vrf_eco1,excepted_endpoints,14722
vrf_eco1,exceptions,10
vrf_eco1,hold_slack_ns,0.013273
vrf_eco1,max_delays_ns,1.176
vrf_eco1,period_ns,1.176
vrf_eco1,power_mw,347.422
vrf_eco1,setup_slack_ns,0.012692
vrf_eco1,synth_cells,20963
vrf_eco1,timed_endpoints,44988
vrf_eco1,wire_length_um,386837
vrf_eco2,bench_miss_pipe_gap,300
vrf_eco2,bench_pair_cycles,16
vrf_eco2,bench_power_from_ns,403.368
vrf_eco2,bench_power_to_ns,1007.83
vrf_eco2,bench_realloc_cycles,4
vrf_eco2,cell_area_um2,4402.46
vrf_eco2,core_area_um2,163604
vrf_eco2,die_area_um2,164434
vrf_eco2,excepted_endpoints,31064
vrf_eco2,exceptions,15
vrf_eco2,hold_slack_ns,0.010774
vrf_eco2,max_delays_ns,3.528
vrf_eco2,period_ns,1.176
vrf_eco2,power_mw,348.317
vrf_eco2,setup_slack_ns,0.009401
vrf_eco2,synth_cells,20380
vrf_eco2,timed_endpoints,44987
vrf_eco2,wire_length_um,391839
vrf_lane,bench_miss_pipe_gap,300
vrf_lane,bench_pair_cycles,16
vrf_lane,bench_power_from_ns,403.368
vrf_lane,bench_power_to_ns,1007.83
vrf_lane,bench_realloc_cycles,4
vrf_lane,cell_area_um2,5050.75
vrf_lane,core_area_um2,13912.1
vrf_lane,die_area_um2,14457.3
vrf_lane,excepted_endpoints,0
vrf_lane,exceptions,3
vrf_lane,hold_slack_ns,0.008006
vrf_lane,period_ns,1.176
vrf_lane,power_mw,42.0919
vrf_lane,setup_slack_ns,0.024471
vrf_lane,synth_cells,24896
vrf_lane,timed_endpoints,45579
vrf_lane,wire_length_um,286791
vrf_lane_eco2,bench_miss_pipe_gap,300
vrf_lane_eco2,bench_pair_cycles,16
vrf_lane_eco2,bench_power_from_ns,403.368
vrf_lane_eco2,bench_power_to_ns,1007.83
vrf_lane_eco2,bench_realloc_cycles,4
vrf_lane_eco2,cell_area_um2,5066.45
vrf_lane_eco2,core_area_um2,13912.1
vrf_lane_eco2,die_area_um2,14457.3
vrf_lane_eco2,excepted_endpoints,0
vrf_lane_eco2,exceptions,3
vrf_lane_eco2,hold_slack_ns,0.006236
vrf_lane_eco2,period_ns,1.176
vrf_lane_eco2,power_mw,42.176
vrf_lane_eco2,setup_slack_ns,0.045627
vrf_lane_eco2,synth_cells,25030
vrf_lane_eco2,timed_endpoints,45579
vrf_lane_eco2,wire_length_um,282232
