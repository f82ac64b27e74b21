name,figure,value
bijapur_gfp,bench_backlog_bound_pct,93.74
bijapur_gfp,bench_backlog_fixed_words,17.1
bijapur_gfp,bench_backlog_frame_pct,94.3
bijapur_gfp,bench_backlog_later_frames,95
bijapur_gfp,bench_backlog_rate_bound_pct,93.74
bijapur_gfp,bench_backlog_rate_limit_pct,94.69
bijapur_gfp,bench_backlog_rate_pct,94.76
bijapur_gfp,bench_backlog_share_pct,94.44
bijapur_gfp,bench_cycles,13308
bijapur_gfp,bench_egress_gbps,104.74
bijapur_gfp,bench_short_bound_gbps,100.52
bijapur_gfp,bench_short_gbps,101.09
bijapur_gfp,cell_area_um2,11645.1
bijapur_gfp,core_area_um2,31984.6
bijapur_gfp,die_area_um2,32765.1
bijapur_gfp,excepted_endpoints,828
bijapur_gfp,exceptions,21
bijapur_gfp,hold_slack_ns,0.008312
bijapur_gfp,max_delays_ns,0.8
bijapur_gfp,period_ns,1
bijapur_gfp,power_mw,98.8526
bijapur_gfp,setup_slack_ns,0.033957
bijapur_gfp,synth_cells,64171
bijapur_gfp,timed_endpoints,67836
bijapur_gfp,wire_length_um,546816
bijapur_gfp_c12,bench_backlog_bound_pct,93.74
bijapur_gfp_c12,bench_backlog_fixed_words,29.4
bijapur_gfp_c12,bench_backlog_frame_pct,93.64
bijapur_gfp_c12,bench_backlog_later_frames,39
bijapur_gfp_c12,bench_backlog_rate_bound_pct,93.72
bijapur_gfp_c12,bench_backlog_rate_limit_pct,94.67
bijapur_gfp_c12,bench_backlog_rate_pct,95.16
bijapur_gfp_c12,bench_backlog_share_pct,93.99
bijapur_gfp_c12,bench_cycles,19328
bijapur_gfp_c12,bench_egress_gbps,104.76
bijapur_gfp_c12,bench_short_bound_gbps,100.65
bijapur_gfp_c12,bench_short_gbps,100.91
bijapur_gfp_c12,cell_area_um2,15076
bijapur_gfp_c12,core_area_um2,36922.4
bijapur_gfp_c12,die_area_um2,37760.7
bijapur_gfp_c12,excepted_endpoints,1084
bijapur_gfp_c12,exceptions,21
bijapur_gfp_c12,hold_slack_ns,0.006988
bijapur_gfp_c12,max_delays_ns,0.8
bijapur_gfp_c12,period_ns,1
bijapur_gfp_c12,power_mw,105.304
bijapur_gfp_c12,setup_slack_ns,0.027651
bijapur_gfp_c12,synth_cells,81205
bijapur_gfp_c12,timed_endpoints,88126
bijapur_gfp_c12,wire_length_um,731749
