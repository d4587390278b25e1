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
