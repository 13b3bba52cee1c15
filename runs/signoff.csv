name,figure,value
mlp_tile,batch_unit_cycles,98572
mlp_tile,bench_batch_cycles,49286
mlp_tile,bench_dot_units,2
mlp_tile,bench_error_to_gradient_cycles,34
mlp_tile,bench_pass_cycles,8192
mlp_tile,cell_area_um2,9884.39
mlp_tile,core_area_um2,51618.8
mlp_tile,die_area_um2,53717.7
mlp_tile,excepted_endpoints,1081
mlp_tile,exceptions,11
mlp_tile,hold_slack_ns,0.003245
mlp_tile,max_delays_ns,11.176
mlp_tile,pass_unit_cycles,16384
mlp_tile,period_ns,1.176
mlp_tile,power_mw,65.3221
mlp_tile,setup_slack_ns,0.004333
mlp_tile,synth_cells,59563
mlp_tile,timed_endpoints,42073
mlp_tile,wire_length_um,958789
mlp_tile_leakage,batch_unit_cycles,98572
mlp_tile_leakage,bench_batch_cycles,49286
mlp_tile_leakage,bench_dot_units,2
mlp_tile_leakage,bench_error_to_gradient_cycles,34
mlp_tile_leakage,bench_pass_cycles,8192
mlp_tile_leakage,cell_area_um2,9884.39
mlp_tile_leakage,core_area_um2,51618.8
mlp_tile_leakage,die_area_um2,53717.7
mlp_tile_leakage,excepted_endpoints,1081
mlp_tile_leakage,exceptions,11
mlp_tile_leakage,hold_slack_ns,0.005262
mlp_tile_leakage,max_delays_ns,11.176
mlp_tile_leakage,pass_unit_cycles,16384
mlp_tile_leakage,period_ns,1.176
mlp_tile_leakage,power_mw,64.3086
mlp_tile_leakage,setup_slack_ns,0.004781
mlp_tile_leakage,synth_cells,59563
mlp_tile_leakage,timed_endpoints,42073
mlp_tile_leakage,wire_length_um,958789
mlp_tile_rev2,batch_unit_cycles,98572
mlp_tile_rev2,bench_batch_cycles,49286
mlp_tile_rev2,bench_dot_units,2
mlp_tile_rev2,bench_error_to_gradient_cycles,34
mlp_tile_rev2,bench_pass_cycles,8192
mlp_tile_rev2,cell_area_um2,9904.49
mlp_tile_rev2,core_area_um2,51618.8
mlp_tile_rev2,die_area_um2,53717.7
mlp_tile_rev2,excepted_endpoints,1101
mlp_tile_rev2,exceptions,11
mlp_tile_rev2,hold_slack_ns,0.006138
mlp_tile_rev2,max_delays_ns,11.176
mlp_tile_rev2,pass_unit_cycles,16384
mlp_tile_rev2,period_ns,1.176
mlp_tile_rev2,power_mw,64.3085
mlp_tile_rev2,setup_slack_ns,0.006362
mlp_tile_rev2,synth_cells,59873
mlp_tile_rev2,timed_endpoints,42105
mlp_tile_rev2,wire_length_um,960449
