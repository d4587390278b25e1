name,figure,value
ste,bench_cycles_per_decision,700
ste,bench_sha_engines,3
ste,cell_area_um2,12564.6
ste,core_area_um2,73200.1
ste,die_area_um2,75690
ste,engine_cycles_per_decision,2100
ste,excepted_endpoints,224
ste,exceptions,14
ste,hold_slack_ns,0.005817
ste,max_delays_ns,1.764
ste,period_ns,1.176
ste,power_mw,69.496
ste,setup_slack_ns,0.086219
ste,synth_cells,61090
ste,timed_endpoints,81872
ste,wire_length_um,1.29506e+06
ste-eco1,bench_cycles_per_decision,700
ste-eco1,bench_sha_engines,3
ste-eco1,cell_area_um2,12605
ste-eco1,core_area_um2,73200.1
ste-eco1,die_area_um2,75690
ste-eco1,engine_cycles_per_decision,2100
ste-eco1,excepted_endpoints,224
ste-eco1,exceptions,14
ste-eco1,hold_slack_ns,0.003148
ste-eco1,max_delays_ns,1.764
ste-eco1,period_ns,1.176
ste-eco1,power_mw,69.5655
ste-eco1,setup_slack_ns,0.086085
ste-eco1,synth_cells,61783
ste-eco1,timed_endpoints,82060
ste-eco1,wire_length_um,1.30771e+06
