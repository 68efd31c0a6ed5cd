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
swf_150,bench_cut_through_ns,125
swf_150,bench_decision_cycles,19
swf_150,bench_recovery_ns,595
swf_150,cell_area_um2,869890
swf_150,core_area_um2,3.58094e+06
swf_150,die_area_um2,3.64225e+06
swf_150,excepted_endpoints,2518
swf_150,exceptions,16
swf_150,hold_slack_ns,0.085146
swf_150,max_delays_ns,13.267
swf_150,period_ns,6.667
swf_150,power_mw,38.7773
swf_150,setup_slack_ns,0.523934
swf_150,synth_cells,29116
swf_150,timed_endpoints,45261
swf_150,wire_length_um,3.69616e+06
swf_1_1,bench_cut_through_ns,140
swf_1_1,bench_decision_cycles,18
swf_1_1,bench_recovery_ns,613
swf_1_1,cell_area_um2,894372
swf_1_1,core_area_um2,3.58094e+06
swf_1_1,die_area_um2,3.64225e+06
swf_1_1,excepted_endpoints,2296
swf_1_1,exceptions,14
swf_1_1,hold_slack_ns,0.097119
swf_1_1,max_delays_ns,7.5
swf_1_1,period_ns,7.5
swf_1_1,power_mw,51.3316
swf_1_1,setup_slack_ns,0.769195
swf_1_1,synth_cells,31004
swf_1_1,timed_endpoints,44790
swf_1_1,wire_length_um,3.51942e+06
swf_1_10,bench_cut_through_ns,136
swf_1_10,bench_decision_cycles,18
swf_1_10,bench_recovery_ns,614
swf_1_10,cell_area_um2,878683
swf_1_10,core_area_um2,3.58094e+06
swf_1_10,die_area_um2,3.64225e+06
swf_1_10,excepted_endpoints,2518
swf_1_10,exceptions,16
swf_1_10,hold_slack_ns,0.046743
swf_1_10,max_delays_ns,14.1
swf_1_10,period_ns,7.5
swf_1_10,power_mw,35.6853
swf_1_10,setup_slack_ns,0.956286
swf_1_10,synth_cells,29202
swf_1_10,timed_endpoints,45446
swf_1_10,wire_length_um,3.76797e+06
swf_1_10_150,bench_cut_through_ns,131
swf_1_10_150,bench_decision_cycles,19
swf_1_10_150,bench_recovery_ns,596
swf_1_10_150,cell_area_um2,878683
swf_1_10_150,core_area_um2,3.58094e+06
swf_1_10_150,die_area_um2,3.64225e+06
swf_1_10_150,excepted_endpoints,2518
swf_1_10_150,exceptions,16
swf_1_10_150,hold_slack_ns,0.046743
swf_1_10_150,max_delays_ns,13.267
swf_1_10_150,period_ns,6.667
swf_1_10_150,power_mw,39.5581
swf_1_10_150,setup_slack_ns,0.3184
swf_1_10_150,synth_cells,29202
swf_1_10_150,timed_endpoints,45446
swf_1_10_150,wire_length_um,3.76797e+06
swf_1_2,bench_cut_through_ns,140
swf_1_2,bench_decision_cycles,18
swf_1_2,bench_recovery_ns,613
swf_1_2,cell_area_um2,858037
swf_1_2,core_area_um2,3.58094e+06
swf_1_2,die_area_um2,3.64225e+06
swf_1_2,excepted_endpoints,2296
swf_1_2,exceptions,14
swf_1_2,hold_slack_ns,0.085605
swf_1_2,max_delays_ns,7.5
swf_1_2,period_ns,7.5
swf_1_2,power_mw,35.4866
swf_1_2,setup_slack_ns,0.809421
swf_1_2,synth_cells,28644
swf_1_2,timed_endpoints,44956
swf_1_2,wire_length_um,3.76215e+06
swf_1_3,bench_cut_through_ns,140
swf_1_3,bench_decision_cycles,18
swf_1_3,bench_recovery_ns,613
swf_1_3,cell_area_um2,865734
swf_1_3,core_area_um2,3.58094e+06
swf_1_3,die_area_um2,3.64225e+06
swf_1_3,excepted_endpoints,2296
swf_1_3,exceptions,14
swf_1_3,hold_slack_ns,0.065585
swf_1_3,max_delays_ns,7.5
swf_1_3,period_ns,7.5
swf_1_3,power_mw,35.5598
swf_1_3,setup_slack_ns,0.453104
swf_1_3,synth_cells,28569
swf_1_3,timed_endpoints,44941
swf_1_3,wire_length_um,3.67242e+06
swf_1_3_density,bench_cut_through_ns,140
swf_1_3_density,bench_decision_cycles,18
swf_1_3_density,bench_recovery_ns,613
swf_1_3_density,cell_area_um2,865734
swf_1_3_density,core_area_um2,3.58094e+06
swf_1_3_density,die_area_um2,3.64225e+06
swf_1_3_density,excepted_endpoints,2296
swf_1_3_density,exceptions,14
swf_1_3_density,hold_slack_ns,0.065585
swf_1_3_density,max_delays_ns,7.5
swf_1_3_density,period_ns,7.5
swf_1_3_density,power_mw,35.5598
swf_1_3_density,setup_slack_ns,0.453104
swf_1_3_density,synth_cells,28569
swf_1_3_density,timed_endpoints,44941
swf_1_3_density,wire_length_um,3.67242e+06
swf_1_4,bench_cut_through_ns,140
swf_1_4,bench_decision_cycles,18
swf_1_4,bench_recovery_ns,613
swf_1_4,cell_area_um2,862754
swf_1_4,core_area_um2,3.58094e+06
swf_1_4,die_area_um2,3.64225e+06
swf_1_4,excepted_endpoints,2518
swf_1_4,exceptions,16
swf_1_4,hold_slack_ns,0.052862
swf_1_4,max_delays_ns,14.7
swf_1_4,period_ns,7.5
swf_1_4,power_mw,35.3901
swf_1_4,setup_slack_ns,0.411371
swf_1_4,synth_cells,28720
swf_1_4,timed_endpoints,45057
swf_1_4,wire_length_um,3.73729e+06
swf_1_4_density,bench_cut_through_ns,140
swf_1_4_density,bench_decision_cycles,18
swf_1_4_density,bench_recovery_ns,613
swf_1_4_density,cell_area_um2,862754
swf_1_4_density,core_area_um2,3.58094e+06
swf_1_4_density,die_area_um2,3.64225e+06
swf_1_4_density,excepted_endpoints,2518
swf_1_4_density,exceptions,16
swf_1_4_density,hold_slack_ns,0.052862
swf_1_4_density,max_delays_ns,14.7
swf_1_4_density,period_ns,7.5
swf_1_4_density,power_mw,35.3901
swf_1_4_density,setup_slack_ns,0.411371
swf_1_4_density,synth_cells,28720
swf_1_4_density,timed_endpoints,45057
swf_1_4_density,wire_length_um,3.73729e+06
swf_1_5,bench_cut_through_ns,139
swf_1_5,bench_decision_cycles,18
swf_1_5,bench_recovery_ns,613
swf_1_5,cell_area_um2,868403
swf_1_5,core_area_um2,3.58094e+06
swf_1_5,die_area_um2,3.64225e+06
swf_1_5,excepted_endpoints,2518
swf_1_5,exceptions,16
swf_1_5,hold_slack_ns,0.074503
swf_1_5,max_delays_ns,14.1
swf_1_5,period_ns,7.5
swf_1_5,power_mw,34.9658
swf_1_5,setup_slack_ns,1.23127
swf_1_5,synth_cells,28901
swf_1_5,timed_endpoints,45221
swf_1_5,wire_length_um,3.67941e+06
swf_1_5_density,bench_cut_through_ns,139
swf_1_5_density,bench_decision_cycles,18
swf_1_5_density,bench_recovery_ns,613
swf_1_5_density,cell_area_um2,868403
swf_1_5_density,core_area_um2,3.58094e+06
swf_1_5_density,die_area_um2,3.64225e+06
swf_1_5_density,excepted_endpoints,2518
swf_1_5_density,exceptions,16
swf_1_5_density,hold_slack_ns,0.074503
swf_1_5_density,max_delays_ns,14.1
swf_1_5_density,period_ns,7.5
swf_1_5_density,power_mw,34.9658
swf_1_5_density,setup_slack_ns,1.23127
swf_1_5_density,synth_cells,28901
swf_1_5_density,timed_endpoints,45221
swf_1_5_density,wire_length_um,3.67941e+06
swf_1_6,bench_cut_through_ns,139
swf_1_6,bench_decision_cycles,18
swf_1_6,bench_recovery_ns,614
swf_1_6,cell_area_um2,869890
swf_1_6,core_area_um2,3.58094e+06
swf_1_6,die_area_um2,3.64225e+06
swf_1_6,excepted_endpoints,2518
swf_1_6,exceptions,16
swf_1_6,hold_slack_ns,0.085146
swf_1_6,max_delays_ns,14.1
swf_1_6,period_ns,7.5
swf_1_6,power_mw,35.052
swf_1_6,setup_slack_ns,0.699043
swf_1_6,synth_cells,29116
swf_1_6,timed_endpoints,45261
swf_1_6,wire_length_um,3.69616e+06
swf_1_6_density,bench_cut_through_ns,139
swf_1_6_density,bench_decision_cycles,18
swf_1_6_density,bench_recovery_ns,614
swf_1_6_density,cell_area_um2,869890
swf_1_6_density,core_area_um2,3.58094e+06
swf_1_6_density,die_area_um2,3.64225e+06
swf_1_6_density,excepted_endpoints,2518
swf_1_6_density,exceptions,16
swf_1_6_density,hold_slack_ns,0.085146
swf_1_6_density,max_delays_ns,14.1
swf_1_6_density,period_ns,7.5
swf_1_6_density,power_mw,35.052
swf_1_6_density,setup_slack_ns,0.699043
swf_1_6_density,synth_cells,29116
swf_1_6_density,timed_endpoints,45261
swf_1_6_density,wire_length_um,3.69616e+06
swf_1_7,bench_cut_through_ns,139
swf_1_7,bench_decision_cycles,18
swf_1_7,bench_recovery_ns,614
swf_1_7,cell_area_um2,869890
swf_1_7,core_area_um2,3.58094e+06
swf_1_7,die_area_um2,3.64225e+06
swf_1_7,excepted_endpoints,2518
swf_1_7,exceptions,16
swf_1_7,hold_slack_ns,0.085149
swf_1_7,max_delays_ns,14.1
swf_1_7,period_ns,7.5
swf_1_7,power_mw,35.0521
swf_1_7,setup_slack_ns,0.699043
swf_1_7,synth_cells,28830
swf_1_7,timed_endpoints,45261
swf_1_7,wire_length_um,3.69775e+06
swf_1_7_150,bench_cut_through_ns,125
swf_1_7_150,bench_decision_cycles,19
swf_1_7_150,bench_recovery_ns,595
swf_1_7_150,cell_area_um2,869890
swf_1_7_150,core_area_um2,3.58094e+06
swf_1_7_150,die_area_um2,3.64225e+06
swf_1_7_150,excepted_endpoints,2518
swf_1_7_150,exceptions,16
swf_1_7_150,hold_slack_ns,0.085149
swf_1_7_150,max_delays_ns,13.267
swf_1_7_150,period_ns,6.667
swf_1_7_150,power_mw,38.7774
swf_1_7_150,setup_slack_ns,0.523934
swf_1_7_150,synth_cells,28830
swf_1_7_150,timed_endpoints,45261
swf_1_7_150,wire_length_um,3.69775e+06
swf_1_7_density,bench_cut_through_ns,139
swf_1_7_density,bench_decision_cycles,18
swf_1_7_density,bench_recovery_ns,614
swf_1_7_density,cell_area_um2,869890
swf_1_7_density,core_area_um2,3.58094e+06
swf_1_7_density,die_area_um2,3.64225e+06
swf_1_7_density,excepted_endpoints,2518
swf_1_7_density,exceptions,16
swf_1_7_density,hold_slack_ns,0.085149
swf_1_7_density,max_delays_ns,14.1
swf_1_7_density,period_ns,7.5
swf_1_7_density,power_mw,35.0521
swf_1_7_density,setup_slack_ns,0.699043
swf_1_7_density,synth_cells,28830
swf_1_7_density,timed_endpoints,45261
swf_1_7_density,wire_length_um,3.69775e+06
swf_1_8,bench_cut_through_ns,136
swf_1_8,bench_decision_cycles,18
swf_1_8,bench_recovery_ns,614
swf_1_8,cell_area_um2,873655
swf_1_8,core_area_um2,3.58094e+06
swf_1_8,die_area_um2,3.64225e+06
swf_1_8,excepted_endpoints,2520
swf_1_8,exceptions,16
swf_1_8,hold_slack_ns,0.039906
swf_1_8,max_delays_ns,14.1
swf_1_8,period_ns,7.5
swf_1_8,power_mw,35.3114
swf_1_8,setup_slack_ns,0.930464
swf_1_8,synth_cells,29034
swf_1_8,timed_endpoints,45434
swf_1_8,wire_length_um,3.75625e+06
swf_1_8_150,bench_cut_through_ns,131
swf_1_8_150,bench_decision_cycles,19
swf_1_8_150,bench_recovery_ns,596
swf_1_8_150,cell_area_um2,873655
swf_1_8_150,core_area_um2,3.58094e+06
swf_1_8_150,die_area_um2,3.64225e+06
swf_1_8_150,excepted_endpoints,2520
swf_1_8_150,exceptions,16
swf_1_8_150,hold_slack_ns,0.039906
swf_1_8_150,max_delays_ns,13.267
swf_1_8_150,period_ns,6.667
swf_1_8_150,power_mw,39.155
swf_1_8_150,setup_slack_ns,0.532136
swf_1_8_150,synth_cells,29034
swf_1_8_150,timed_endpoints,45434
swf_1_8_150,wire_length_um,3.75625e+06
swf_1_8_density,bench_cut_through_ns,136
swf_1_8_density,bench_decision_cycles,18
swf_1_8_density,bench_recovery_ns,614
swf_1_8_density,cell_area_um2,873655
swf_1_8_density,core_area_um2,3.58094e+06
swf_1_8_density,die_area_um2,3.64225e+06
swf_1_8_density,excepted_endpoints,2520
swf_1_8_density,exceptions,16
swf_1_8_density,hold_slack_ns,0.039906
swf_1_8_density,max_delays_ns,14.1
swf_1_8_density,period_ns,7.5
swf_1_8_density,power_mw,35.3114
swf_1_8_density,setup_slack_ns,0.930464
swf_1_8_density,synth_cells,29034
swf_1_8_density,timed_endpoints,45434
swf_1_8_density,wire_length_um,3.75625e+06
swf_1_9,bench_cut_through_ns,136
swf_1_9,bench_decision_cycles,18
swf_1_9,bench_recovery_ns,614
swf_1_9,cell_area_um2,874784
swf_1_9,core_area_um2,3.58094e+06
swf_1_9,die_area_um2,3.64225e+06
swf_1_9,excepted_endpoints,2518
swf_1_9,exceptions,16
swf_1_9,hold_slack_ns,0.034232
swf_1_9,max_delays_ns,14.1
swf_1_9,period_ns,7.5
swf_1_9,power_mw,35.06
swf_1_9,setup_slack_ns,0.594287
swf_1_9,synth_cells,29022
swf_1_9,timed_endpoints,45442
swf_1_9,wire_length_um,3.71633e+06
swf_1_9_150,bench_cut_through_ns,131
swf_1_9_150,bench_decision_cycles,19
swf_1_9_150,bench_recovery_ns,596
swf_1_9_150,cell_area_um2,874784
swf_1_9_150,core_area_um2,3.58094e+06
swf_1_9_150,die_area_um2,3.64225e+06
swf_1_9_150,excepted_endpoints,2518
swf_1_9_150,exceptions,16
swf_1_9_150,hold_slack_ns,0.034232
swf_1_9_150,max_delays_ns,13.267
swf_1_9_150,period_ns,6.667
swf_1_9_150,power_mw,38.8627
swf_1_9_150,setup_slack_ns,0.481841
swf_1_9_150,synth_cells,29022
swf_1_9_150,timed_endpoints,45442
swf_1_9_150,wire_length_um,3.71633e+06
swf_1_9_density,bench_cut_through_ns,136
swf_1_9_density,bench_decision_cycles,18
swf_1_9_density,bench_recovery_ns,614
swf_1_9_density,cell_area_um2,874784
swf_1_9_density,core_area_um2,3.58094e+06
swf_1_9_density,die_area_um2,3.64225e+06
swf_1_9_density,excepted_endpoints,2518
swf_1_9_density,exceptions,16
swf_1_9_density,hold_slack_ns,0.034232
swf_1_9_density,max_delays_ns,14.1
swf_1_9_density,period_ns,7.5
swf_1_9_density,power_mw,35.06
swf_1_9_density,setup_slack_ns,0.594287
swf_1_9_density,synth_cells,29022
swf_1_9_density,timed_endpoints,45442
swf_1_9_density,wire_length_um,3.71633e+06
