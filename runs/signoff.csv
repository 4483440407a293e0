name,figure,value
ipred,bench_block64_lane_cycles,4095
ipred,bench_loop_cycles,11
ipred,cell_area_um2,27845
ipred,core_area_um2,62826.4
ipred,die_area_um2,65104.9
ipred,excepted_endpoints,8618
ipred,exceptions,10
ipred,hold_slack_ns,0.007946
ipred,max_delays_ns,5.941
ipred,period_ns,0.941
ipred,power_mw,52.7144
ipred,setup_slack_ns,0.016808
ipred,synth_cells,140608
ipred,timed_endpoints,125475
ipred,wire_length_um,1.5218e+06
