name,figure,value
ipred,bench_block64_lane_cycles,4095
ipred,bench_loop_cycles,11
ipred,cell_area_um2,27865.9
ipred,core_area_um2,62826.4
ipred,die_area_um2,65104.9
ipred,excepted_endpoints,449
ipred,exceptions,12
ipred,hold_slack_ns,0.009571
ipred,max_delays_ns,6.632
ipred,period_ns,0.941
ipred,power_mw,31.853
ipred,setup_slack_ns,0.016866
ipred,synth_cells,141134
ipred,timed_endpoints,219486
ipred,wire_length_um,1.53568e+06
ipred_1200,bench_block64_lane_cycles,4095
ipred_1200,bench_loop_cycles,11
ipred_1200,cell_area_um2,27921
ipred_1200,core_area_um2,62826.4
ipred_1200,die_area_um2,65104.9
ipred_1200,excepted_endpoints,441
ipred_1200,exceptions,12
ipred_1200,hold_slack_ns,0.003196
ipred_1200,max_delays_ns,6.416
ipred_1200,period_ns,0.833
ipred_1200,power_mw,34.4358
ipred_1200,setup_slack_ns,0.011767
ipred_1200,synth_cells,143151
ipred_1200,timed_endpoints,219480
ipred_1200,wire_length_um,1.56155e+06
ipred_compact,bench_block64_lane_cycles,4095
ipred_compact,bench_loop_cycles,11
ipred_compact,cell_area_um2,27792.1
ipred_compact,core_area_um2,55109.3
ipred_compact,die_area_um2,57288.6
ipred_compact,excepted_endpoints,457
ipred_compact,exceptions,12
ipred_compact,hold_slack_ns,0.00788
ipred_compact,max_delays_ns,6.632
ipred_compact,period_ns,0.941
ipred_compact,power_mw,31.6414
ipred_compact,setup_slack_ns,0.009591
ipred_compact,synth_cells,140525
ipred_compact,timed_endpoints,219492
ipred_compact,wire_length_um,1.5535e+06
