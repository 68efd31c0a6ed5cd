name,figure,value
swf,bench_cut_through_ns,140
swf,bench_decision_cycles,18
swf,cell_area_um2,926531
swf,core_area_um2,3.05507e+06
swf,die_area_um2,3.11171e+06
swf,excepted_endpoints,2298
swf,exceptions,14
swf,hold_slack_ns,0.078406
swf,max_delays_ns,7.5
swf,period_ns,7.5
swf,power_mw,52.3409
swf,setup_slack_ns,0.695264
swf,synth_cells,30918
swf,timed_endpoints,44754
swf,wire_length_um,3.73643e+06
