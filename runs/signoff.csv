name,figure,value
join_engine,bench_join_cycles,6799
join_engine,bench_update_cycles,53
join_engine,cell_area_um2,2.2454e+06
join_engine,core_area_um2,6.75085e+06
join_engine,die_area_um2,6.97802e+06
join_engine,excepted_endpoints,2692
join_engine,exceptions,8
join_engine,hold_slack_ns,0.033008
join_engine,max_delays_ns,26.29
join_engine,period_ns,6.29
join_engine,power_mw,62.076
join_engine,setup_slack_ns,0.051418
join_engine,synth_cells,123851
join_engine,timed_endpoints,72277
join_engine,wire_length_um,9.38542e+06
join_engine_eco,bench_join_cycles,6799
join_engine_eco,bench_update_cycles,53
join_engine_eco,cell_area_um2,2.24692e+06
join_engine_eco,core_area_um2,6.75085e+06
join_engine_eco,die_area_um2,6.97802e+06
join_engine_eco,eco_cells_changed,613
join_engine_eco,excepted_endpoints,2692
join_engine_eco,exceptions,8
join_engine_eco,hold_slack_ns,0.033008
join_engine_eco,max_delays_ns,26.29
join_engine_eco,period_ns,6.29
join_engine_eco,power_mw,62.0445
join_engine_eco,setup_slack_ns,0.053944
join_engine_eco,synth_cells,123851
join_engine_eco,timed_endpoints,72277
join_engine_eco,wire_length_um,9.29632e+06
join_engine_eco_metal,bench_join_cycles,6799
join_engine_eco_metal,bench_update_cycles,53
join_engine_eco_metal,cell_area_um2,2.24692e+06
join_engine_eco_metal,core_area_um2,6.75085e+06
join_engine_eco_metal,die_area_um2,6.97802e+06
join_engine_eco_metal,eco_cells_changed,0
join_engine_eco_metal,excepted_endpoints,2754
join_engine_eco_metal,exceptions,28
join_engine_eco_metal,hold_slack_ns,0.033208
join_engine_eco_metal,max_delays_ns,26.29
join_engine_eco_metal,metal_cells_changed,0
join_engine_eco_metal,multicycles,3
join_engine_eco_metal,period_ns,6.29
join_engine_eco_metal,power_mw,62.3559
join_engine_eco_metal,setup_slack_ns,-0.177852
join_engine_eco_metal,synth_cells,121896
join_engine_eco_metal,timed_endpoints,72358
join_engine_eco_metal,wire_length_um,9.39557e+06
join_engine_metal,bench_join_cycles,6799
join_engine_metal,bench_update_cycles,53
join_engine_metal,cell_area_um2,2.2454e+06
join_engine_metal,core_area_um2,6.75085e+06
join_engine_metal,die_area_um2,6.97802e+06
join_engine_metal,excepted_endpoints,2754
join_engine_metal,exceptions,28
join_engine_metal,hold_slack_ns,0.033276
join_engine_metal,max_delays_ns,26.29
join_engine_metal,metal_cells_changed,0
join_engine_metal,multicycles,3
join_engine_metal,period_ns,6.29
join_engine_metal,power_mw,62.3856
join_engine_metal,setup_slack_ns,-0.15371
join_engine_metal,synth_cells,121896
join_engine_metal,timed_endpoints,72358
join_engine_metal,wire_length_um,9.48472e+06
