name,figure,value
peq_lane,bench_block_cycles,68
peq_lane,cell_area_um2,1891.89
peq_lane,core_area_um2,3263
peq_lane,die_area_um2,3263
peq_lane,excepted_endpoints,108
peq_lane,exceptions,14
peq_lane,hold_slack_ns,0.009054
peq_lane,max_delays_ns,1.68889
peq_lane,period_ns,0.888889
peq_lane,power_mw,8.22422
peq_lane,setup_slack_ns,0.044014
peq_lane,synth_cells,10922
peq_lane,timed_endpoints,13341
peq_lane,wire_length_um,64153.4
peq_slice,bench_block_cycles,68
peq_slice,cell_area_um2,3798.16
peq_slice,core_area_um2,29234.6
peq_slice,die_area_um2,30539.4
peq_slice,excepted_endpoints,12
peq_slice,exceptions,19
peq_slice,hold_slack_ns,0.010047
peq_slice,max_delays_ns,1.68889
peq_slice,period_ns,0.888889
peq_slice,power_mw,68.8085
peq_slice,setup_slack_ns,0.044418
peq_slice,synth_cells,17787
peq_slice,timed_endpoints,26237
peq_slice,top_cell_power_mw,18.8239
peq_slice,wire_length_um,202303
peq_slice_eco,bench_block_cycles,68
peq_slice_eco,cell_area_um2,3849.98
peq_slice_eco,core_area_um2,34975.7
peq_slice_eco,die_area_um2,36391.7
peq_slice_eco,excepted_endpoints,8
peq_slice_eco,exceptions,13
peq_slice_eco,hold_slack_ns,0.00756
peq_slice_eco,max_delays_ns,0.888889
peq_slice_eco,period_ns,0.888889
peq_slice_eco,power_mw,76.2971
peq_slice_eco,setup_slack_ns,0.030259
peq_slice_eco,synth_cells,17514
peq_slice_eco,timed_endpoints,17372
peq_slice_eco,wire_length_um,202941
peq_slice_meco,bench_block_cycles,68
peq_slice_meco,cell_area_um2,3781.16
peq_slice_meco,core_area_um2,34975.7
peq_slice_meco,die_area_um2,36391.7
peq_slice_meco,excepted_endpoints,8
peq_slice_meco,exceptions,13
peq_slice_meco,hold_slack_ns,0.007735
peq_slice_meco,max_delays_ns,0.888889
peq_slice_meco,period_ns,0.888889
peq_slice_meco,power_mw,62.981
peq_slice_meco,setup_slack_ns,0.046903
peq_slice_meco,synth_cells,17516
peq_slice_meco,timed_endpoints,17470
peq_slice_meco,top_cell_power_mw,16.5796
peq_slice_meco,wire_length_um,222056
