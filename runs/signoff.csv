name,figure,value
swf,bench_cut_through_ns,140
swf,bench_decision_cycles,18
swf,cell_area_um2,926073
swf,core_area_um2,3.58094e+06
swf,die_area_um2,3.64225e+06
swf,excepted_endpoints,2296
swf,exceptions,14
swf,hold_slack_ns,0.078973
swf,max_delays_ns,7.5
swf,period_ns,7.5
swf,power_mw,51.8219
swf,setup_slack_ns,0.868213
swf,synth_cells,30918
swf,timed_endpoints,44753
swf,wire_length_um,3.83315e+06
