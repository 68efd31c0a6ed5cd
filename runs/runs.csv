run,date,commit,stage,wns_ns,tns_ns,worst_clock,worst_hold_ns,overflow_tracks,drc,cell_area_um2,utilization_pct
cts_builder,2026-12-23,uncommitted,clock tree,0.935,0.000,clk_cfg,0.033,-,-,-,-
cts_trunk8,2026-12-23,uncommitted,clock tree,0.885,0.000,clk_core,0.062,-,-,-,-
cts_trunk4,2026-12-23,uncommitted,clock tree,0.858,0.000,clk_core,0.061,-,-,-,-
cts_sram_leaves,2026-12-23,uncommitted,clock tree,1.060,0.000,clk_core,0.045,-,-,-,-
gr_first,2026-12-23,uncommitted,global route,0.689,0.000,clk_core,0.067,9177,-,946424,61
gr_channels_kept,2026-12-23,uncommitted,global route,-1.470,-115.257,clk_core,0.074,23429,-,-,-
gr_channels,2026-12-23,uncommitted,global route,0.955,0.000,clk_core,0.058,295,-,-,-
route_1,2026-12-23,uncommitted,final,0.797,0.000,clk_core,0.067,0,0,924051,61
south_band,2026-12-23,uncommitted,global route,-,-,-,-,13248,-,-,-
south_band_rx,2026-12-23,uncommitted,global route,-,-,-,-,14847,-,-,-
route_2,2026-12-23,uncommitted,final,0.808,0.000,clk_core,0.073,0,0,926531,61
route_3,2026-12-23,uncommitted,final,1.109,0.000,clk_core,0.086,0,0,922000,52
route_4,2026-12-23,uncommitted,final,0.997,0.000,clk_core,0.086,0,0,926348,52
route_5,2026-12-23,b444b0e,global route,-,-,-,-,1,-,-,-
route_6,2026-12-23,uncommitted,final,1.065,0.000,clk_core,0.092,0,0,-,-
route_9,2026-12-23,uncommitted,global route,-,-,-,-,1,-,-,-
route_10,2026-12-23,b00f268,final,1.113,0.000,clk_core,0.092,0,0,910855,51
route_11,2026-12-23,2b93ea7,final,1.113,0.000,clk_core,0.092,0,0,910855,51
ties_40um,2026-12-23,uncommitted,global place,-,-,-,-,-,-,-,-
ties_100um,2026-12-23,uncommitted,global route,-,-,-,-,1,-,-,-
ties_ports,2026-12-23,uncommitted,final,-,-,-,-,0,0,-,-
cfg_leg_sd3,2026-12-23,uncommitted,final,0.833,0.000,clk_core,0.099,0,0,-,-
route_12,2026-12-23,27eb585,final,0.833,0.000,clk_core,0.099,0,0,893004,51
fill_trial,2026-12-23,uncommitted,final,0.822,0.000,clk_core,0.099,0,-,-,-
new_1_2_base,2026-12-24,b2b44df,final,1.111,0.000,clk_core,0.105,0,0,888165,51
sram_taps,2026-12-24,uncommitted,final,1.202,0.000,clk_core,0.099,0,0,873487,50
stages_1_2,2026-12-24,uncommitted,final,1.026,0.000,clk_core,0.063,0,0,889223,51
gated_taps,2026-12-24,uncommitted,final,0.810,0.000,clk_core,0.049,0,0,887423,51
tree_slew_taps,2026-12-24,uncommitted,clock tree,-,-,-,-,-,-,-,-
synth_buffers_out,2026-12-24,uncommitted,global route,0.860,0.000,clk_core,0.060,5,-,-,-
sram_branch,2026-12-24,328210e,final,1.124,0.000,clk_core,0.098,0,0,878116,51
ties_density_70,2026-12-24,uncommitted,global route,-,-,-,-,1,-,-,-
synth_buffers_ties,2026-12-24,uncommitted,final,1.207,0.000,clk_core,0.074,0,0,-,51
ties_density_60,2026-12-24,uncommitted,final,1.177,0.000,clk_core,0.088,0,0,880322,51
ties_density_65,2026-12-24,uncommitted,final,0.830,0.000,clk_core,0.093,0,0,875047,50
release_1_2,2026-12-24,c8b47f4,final,1.072,0.000,clk_core,0.084,0,0,852028,50
layout_1_4_a,2026-12-24,9b4adbc,final,0.714,0.000,clk_test,0.072,0,0,-,50
layout_1_4_b,2026-12-24,c6ef5f7,final,0.833,0.000,clk_core,0.087,0,0,-,50
layout_1_4_c,2026-12-24,39660cb,global route,-,-,-,-,1,-,-,-
release_1_4,2026-12-24,e20ba33,final,0.654,0.000,clk_core,0.097,0,0,862754,50
layout_1_5_a,2026-12-25,e9855b7,final,1.146,0.000,clk_core,0.099,0,0,-,-
layout_1_5_c,2026-12-25,057babd,final,0.276,0.000,clk_core,0.054,0,0,-,-
layout_1_5_d,2026-12-25,bd40809,final,0.222,0.000,clk_core,0.059,0,0,-,-
layout_1_5_e,2026-12-25,03fd0c9,global route,-,-,-,-,2,-,-,-
layout_1_5_g,2026-12-25,5c1f361,final,1.124,0.000,clk_core,0.005,0,0,-,-
layout_1_5_h,2026-12-25,aa7a1de,final,1.274,0.000,clk_core,0.096,0,0,-,-
layout_1_5_i,2026-12-25,b1fe391,final,1.136,0.000,clk_core,0.084,0,0,-,-
layout_1_5_j,2026-12-25,c3f83b9,final,1.138,0.000,clk_core,0.084,0,0,-,-
layout_1_5_final,2026-12-25,d83f70e,final,1.369,0.000,clk_core,0.083,0,0,-,-
eco_1_7,2026-12-25,d3ab827,ECO final,0.587,0.000,clk_core,0.065,0,0,869890,50.3
layout_1_8,2026-12-26,64f167f,final,0.628,0.000,clk_core,0.095,0,0,-,50
layout_1_9,2026-12-26,5930de0,final,0.571,0.000,clk_core,0.083,0,0,-,50
layout_1_10_a,2026-12-26,15bde52,final,0.334,0.000,clk_core,0.093,0,0,-,50
layout_1_10_b,2026-12-26,b65ec76,final,0.533,0.000,clk_core,0.072,0,0,-,50
layout_1_10_c,2026-12-26,7f07020,final,0.537,0.000,clk_core,0.074,0,0,878683,50.6
layout_1_10_d,2026-12-26,uncommitted,final,0.398,0.000,clk_core,0.071,0,0,-,50
