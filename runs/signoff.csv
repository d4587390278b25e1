name,figure,value
ste,bench_cycles_per_decision,700
ste,bench_sha_engines,3
ste,cell_area_um2,12304.4
ste,core_area_um2,73200.1
ste,die_area_um2,75690
ste,engine_cycles_per_decision,2100
ste,excepted_endpoints,224
ste,exceptions,14
ste,hold_slack_ns,0.001945
ste,max_delays_ns,1.764
ste,period_ns,1.176
ste,power_mw,27.4697
ste,setup_slack_ns,0.054182
ste,synth_cells,57234
ste,timed_endpoints,82360
ste,wire_length_um,1.28968e+06
ste-eco2,bench_cycles_per_decision,700
ste-eco2,bench_remove_window_max_cycles,468
ste-eco2,bench_remove_window_max_cycles_agents,102
ste-eco2,bench_remove_window_max_cycles_behind,468
ste-eco2,bench_remove_window_max_cycles_boundary,111
ste-eco2,bench_remove_window_max_cycles_longrst,77
ste-eco2,bench_remove_window_max_cycles_modelcex,93
ste-eco2,bench_remove_window_max_cycles_nearmis2,76
ste-eco2,bench_remove_window_max_cycles_newsec,77
ste-eco2,bench_remove_window_max_cycles_otherbnk,77
ste-eco2,bench_remove_window_max_cycles_overlap,77
ste-eco2,bench_remove_window_max_cycles_remove,76
ste-eco2,bench_remove_window_max_cycles_remring,76
ste-eco2,bench_remove_window_max_cycles_rmfirst,315
ste-eco2,bench_remove_window_max_cycles_rmreset,94
ste-eco2,bench_remove_window_max_cycles_rmvdhold,110
ste-eco2,bench_remove_window_max_cycles_second,77
ste-eco2,bench_remove_window_max_cycles_stillgon,77
ste-eco2,bench_remove_window_max_cycles_stream,102
ste-eco2,bench_remove_window_max_cycles_window,76
ste-eco2,bench_remove_window_max_cycles_winins,77
ste-eco2,bench_sha_engines,3
ste-eco2,cell_area_um2,12304.4
ste-eco2,core_area_um2,73200.1
ste-eco2,die_area_um2,75690
ste-eco2,engine_cycles_per_decision,2100
ste-eco2,excepted_endpoints,224
ste-eco2,exceptions,14
ste-eco2,hold_slack_ns,0.00209
ste-eco2,max_delays_ns,1.764
ste-eco2,period_ns,1.176
ste-eco2,power_mw,27.4699
ste-eco2,setup_slack_ns,0.054182
ste-eco2,synth_cells,57063
ste-eco2,timed_endpoints,82360
ste-eco2,wire_length_um,1.29006e+06
