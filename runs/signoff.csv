name,figure,value
join_engine,bench_join_cycles,6799
join_engine,bench_update_cycles,53
join_engine,cell_area_um2,2.30893e+06
join_engine,core_area_um2,7.0739e+06
join_engine,die_area_um2,7.3129e+06
join_engine,excepted_endpoints,2692
join_engine,exceptions,8
join_engine,hold_slack_ns,0.037
join_engine,max_delays_ns,26.29
join_engine,period_ns,6.29
join_engine,power_mw,59.713
join_engine,setup_slack_ns,0.089464
join_engine,synth_cells,127102
join_engine,timed_endpoints,71935
join_engine,wire_length_um,9.59193e+06
join_engine_eco,bench_join_cycles,6799
join_engine_eco,bench_update_cycles,53
join_engine_eco,cell_area_um2,2.31025e+06
join_engine_eco,core_area_um2,7.0739e+06
join_engine_eco,die_area_um2,7.3129e+06
join_engine_eco,eco_cells_changed,551
join_engine_eco,excepted_endpoints,2692
join_engine_eco,exceptions,8
join_engine_eco,hold_slack_ns,0.037032
join_engine_eco,max_delays_ns,26.29
join_engine_eco,period_ns,6.29
join_engine_eco,power_mw,59.6943
join_engine_eco,setup_slack_ns,0.090564
join_engine_eco,synth_cells,127102
join_engine_eco,timed_endpoints,71935
join_engine_eco,wire_length_um,9.51092e+06
