name,figure,value
peq_lane,bench_block_cycles,68
peq_lane,cell_area_um2,1902.7
peq_lane,core_area_um2,3263
peq_lane,die_area_um2,3263
peq_lane,excepted_endpoints,54
peq_lane,exceptions,8
peq_lane,hold_slack_ns,0.005608
peq_lane,max_delays_ns,0.888889
peq_lane,period_ns,0.888889
peq_lane,power_mw,7.38728
peq_lane,setup_slack_ns,0.084689
peq_lane,synth_cells,10881
peq_lane,timed_endpoints,8894
peq_lane,wire_length_um,64661.8
