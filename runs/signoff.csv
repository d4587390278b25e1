name,figure,value
ste,bench_cycles_per_decision,700
ste,bench_remove_window_max_cycles,468
ste,bench_remove_window_max_cycles_agents,93
ste,bench_remove_window_max_cycles_behind,468
ste,bench_remove_window_max_cycles_boundary,111
ste,bench_remove_window_max_cycles_longrst,77
ste,bench_remove_window_max_cycles_modelcex,93
ste,bench_remove_window_max_cycles_nearmis2,76
ste,bench_remove_window_max_cycles_newsec,77
ste,bench_remove_window_max_cycles_otherbnk,77
ste,bench_remove_window_max_cycles_overlap,77
ste,bench_remove_window_max_cycles_remove,76
ste,bench_remove_window_max_cycles_remring,76
ste,bench_remove_window_max_cycles_rmfirst,315
ste,bench_remove_window_max_cycles_rmreset,94
ste,bench_remove_window_max_cycles_rmvdhold,110
ste,bench_remove_window_max_cycles_second,77
ste,bench_remove_window_max_cycles_stillgon,77
ste,bench_remove_window_max_cycles_stream,102
ste,bench_remove_window_max_cycles_window,76
ste,bench_remove_window_max_cycles_winins,77
ste,bench_sha_engines,3
ste,cell_area_um2,12327.5
ste,core_area_um2,73200.1
ste,die_area_um2,75690
ste,engine_cycles_per_decision,2100
ste,excepted_endpoints,224
ste,exceptions,14
ste,hold_slack_ns,0.001902
ste,max_delays_ns,1.764
ste,period_ns,1.176
ste,power_mw,27.3857
ste,setup_slack_ns,0.182523
ste,synth_cells,57662
ste,timed_endpoints,82480
ste,wire_length_um,1.27604e+06
ste-952mhz,bench_cycles_per_decision,700
ste-952mhz,bench_remove_window_max_cycles,468
ste-952mhz,bench_remove_window_max_cycles_agents,93
ste-952mhz,bench_remove_window_max_cycles_behind,468
ste-952mhz,bench_remove_window_max_cycles_boundary,111
ste-952mhz,bench_remove_window_max_cycles_longrst,77
ste-952mhz,bench_remove_window_max_cycles_modelcex,93
ste-952mhz,bench_remove_window_max_cycles_nearmis2,76
ste-952mhz,bench_remove_window_max_cycles_newsec,77
ste-952mhz,bench_remove_window_max_cycles_otherbnk,77
ste-952mhz,bench_remove_window_max_cycles_overlap,77
ste-952mhz,bench_remove_window_max_cycles_remove,76
ste-952mhz,bench_remove_window_max_cycles_remring,76
ste-952mhz,bench_remove_window_max_cycles_rmfirst,315
ste-952mhz,bench_remove_window_max_cycles_rmreset,94
ste-952mhz,bench_remove_window_max_cycles_rmvdhold,110
ste-952mhz,bench_remove_window_max_cycles_second,77
ste-952mhz,bench_remove_window_max_cycles_stillgon,77
ste-952mhz,bench_remove_window_max_cycles_stream,102
ste-952mhz,bench_remove_window_max_cycles_window,76
ste-952mhz,bench_remove_window_max_cycles_winins,77
ste-952mhz,bench_sha_engines,3
ste-952mhz,cell_area_um2,12327.5
ste-952mhz,core_area_um2,73200.1
ste-952mhz,die_area_um2,75690
ste-952mhz,engine_cycles_per_decision,2100
ste-952mhz,excepted_endpoints,224
ste-952mhz,exceptions,14
ste-952mhz,hold_slack_ns,0.001902
ste-952mhz,max_delays_ns,3.339
ste-952mhz,period_ns,1.05
ste-952mhz,power_mw,30.2254
ste-952mhz,setup_slack_ns,0.071983
ste-952mhz,synth_cells,57662
ste-952mhz,timed_endpoints,82480
ste-952mhz,wire_length_um,1.27604e+06
ste-compact,bench_cycles_per_decision,700
ste-compact,bench_remove_window_max_cycles,468
ste-compact,bench_remove_window_max_cycles_agents,93
ste-compact,bench_remove_window_max_cycles_behind,468
ste-compact,bench_remove_window_max_cycles_boundary,111
ste-compact,bench_remove_window_max_cycles_longrst,77
ste-compact,bench_remove_window_max_cycles_modelcex,93
ste-compact,bench_remove_window_max_cycles_nearmis2,76
ste-compact,bench_remove_window_max_cycles_newsec,77
ste-compact,bench_remove_window_max_cycles_otherbnk,77
ste-compact,bench_remove_window_max_cycles_overlap,77
ste-compact,bench_remove_window_max_cycles_remove,76
ste-compact,bench_remove_window_max_cycles_remring,76
ste-compact,bench_remove_window_max_cycles_rmfirst,315
ste-compact,bench_remove_window_max_cycles_rmreset,94
ste-compact,bench_remove_window_max_cycles_rmvdhold,110
ste-compact,bench_remove_window_max_cycles_second,77
ste-compact,bench_remove_window_max_cycles_stillgon,77
ste-compact,bench_remove_window_max_cycles_stream,102
ste-compact,bench_remove_window_max_cycles_window,76
ste-compact,bench_remove_window_max_cycles_winins,77
ste-compact,bench_sha_engines,3
ste-compact,cell_area_um2,12315.5
ste-compact,core_area_um2,61750.5
ste-compact,die_area_um2,64000
ste-compact,engine_cycles_per_decision,2100
ste-compact,excepted_endpoints,224
ste-compact,exceptions,14
ste-compact,hold_slack_ns,0.002017
ste-compact,max_delays_ns,3.339
ste-compact,period_ns,1.05
ste-compact,power_mw,30.83
ste-compact,setup_slack_ns,0.059396
ste-compact,synth_cells,57662
ste-compact,timed_endpoints,82480
ste-compact,wire_length_um,1.26053e+06
