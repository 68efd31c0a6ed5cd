name,figure,value
swf,bench_cut_through_ns,140
swf,bench_decision_cycles,18
swf,bench_recovery_ns,613
swf,cell_area_um2,893004
swf,core_area_um2,3.58094e+06
swf,die_area_um2,3.64225e+06
swf,excepted_endpoints,2296
swf,exceptions,14
swf,hold_slack_ns,0.097091
swf,max_delays_ns,7.5
swf,period_ns,7.5
swf,power_mw,51.2834
swf,setup_slack_ns,0.767226
swf,synth_cells,30961
swf,timed_endpoints,44774
swf,wire_length_um,3.49415e+06
