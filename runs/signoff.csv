name,figure,value
bijapur_gfp,bench_backlog_bound_pct,93.74
bijapur_gfp,bench_backlog_fixed_words,1.2
bijapur_gfp,bench_backlog_frame_pct,94.63
bijapur_gfp,bench_backlog_later_frames,75
bijapur_gfp,bench_backlog_later_word,831
bijapur_gfp,bench_backlog_rate_bound_pct,93.74
bijapur_gfp,bench_backlog_rate_limit_pct,94.69
bijapur_gfp,bench_backlog_rate_pct,94.69
bijapur_gfp,bench_backlog_share_pct,94.45
bijapur_gfp,bench_cycles,13308
bijapur_gfp,bench_egress_gbps,104.74
bijapur_gfp,bench_short_bound_gbps,100.52
bijapur_gfp,bench_short_gbps,101.14
bijapur_gfp,cell_area_um2,13665.6
bijapur_gfp,core_area_um2,37722.3
bijapur_gfp,die_area_um2,38569.6
bijapur_gfp,excepted_endpoints,828
bijapur_gfp,exceptions,21
bijapur_gfp,hold_slack_ns,0.00711
bijapur_gfp,max_delays_ns,0.8
bijapur_gfp,period_ns,1
bijapur_gfp,power_mw,101.853
bijapur_gfp,setup_slack_ns,0.020718
bijapur_gfp,synth_cells,75156
bijapur_gfp,timed_endpoints,77312
bijapur_gfp,wire_length_um,660146
bijapur_gfp_c12,bench_backlog_bound_pct,93.47
bijapur_gfp_c12,bench_backlog_fixed_words,0.1
bijapur_gfp_c12,bench_backlog_frame_pct,94.62
bijapur_gfp_c12,bench_backlog_later_frames,15
bijapur_gfp_c12,bench_backlog_later_word,1308
bijapur_gfp_c12,bench_backlog_rate_bound_pct,93.6
bijapur_gfp_c12,bench_backlog_rate_limit_pct,94.54
bijapur_gfp_c12,bench_backlog_rate_pct,94.68
bijapur_gfp_c12,bench_backlog_share_pct,94.18
bijapur_gfp_c12,bench_cycles,19328
bijapur_gfp_c12,bench_egress_gbps,104.76
bijapur_gfp_c12,bench_short_bound_gbps,100.65
bijapur_gfp_c12,bench_short_gbps,100.92
bijapur_gfp_c12,cell_area_um2,18129.1
bijapur_gfp_c12,core_area_um2,45559.8
bijapur_gfp_c12,die_area_um2,46490.5
bijapur_gfp_c12,excepted_endpoints,1084
bijapur_gfp_c12,exceptions,21
bijapur_gfp_c12,hold_slack_ns,0.007253
bijapur_gfp_c12,max_delays_ns,0.8
bijapur_gfp_c12,period_ns,1
bijapur_gfp_c12,power_mw,109.46
bijapur_gfp_c12,setup_slack_ns,0.025991
bijapur_gfp_c12,synth_cells,100272
bijapur_gfp_c12,timed_endpoints,101754
bijapur_gfp_c12,wire_length_um,925608
