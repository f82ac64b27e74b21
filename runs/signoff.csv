name,figure,value
bijapur_gfp,bench_backlog_bound_pct,93.74
bijapur_gfp,bench_backlog_fixed_words,28.9
bijapur_gfp,bench_backlog_frame_pct,93.96
bijapur_gfp,bench_backlog_later_frames,95
bijapur_gfp,bench_backlog_rate_bound_pct,93.74
bijapur_gfp,bench_backlog_rate_limit_pct,94.69
bijapur_gfp,bench_backlog_rate_pct,94.7
bijapur_gfp,bench_backlog_share_pct,94.42
bijapur_gfp,bench_cycles,13308
bijapur_gfp,bench_egress_gbps,104.74
bijapur_gfp,bench_short_bound_gbps,100.52
bijapur_gfp,bench_short_gbps,101.11
bijapur_gfp,cell_area_um2,10220.7
bijapur_gfp,core_area_um2,31984.6
bijapur_gfp,die_area_um2,32765.1
bijapur_gfp,excepted_endpoints,828
bijapur_gfp,exceptions,21
bijapur_gfp,hold_slack_ns,0.009009
bijapur_gfp,max_delays_ns,0.8
bijapur_gfp,period_ns,1
bijapur_gfp,power_mw,95.9435
bijapur_gfp,setup_slack_ns,0.034008
bijapur_gfp,synth_cells,56813
bijapur_gfp,timed_endpoints,59944
bijapur_gfp,wire_length_um,471497
bijapur_gfp_c12,bench_backlog_bound_pct,93.63
bijapur_gfp_c12,bench_backlog_fixed_words,41.9
bijapur_gfp_c12,bench_backlog_frame_pct,93.1
bijapur_gfp_c12,bench_backlog_later_frames,41
bijapur_gfp_c12,bench_backlog_rate_bound_pct,93.76
bijapur_gfp_c12,bench_backlog_rate_limit_pct,94.7
bijapur_gfp_c12,bench_backlog_rate_pct,94.7
bijapur_gfp_c12,bench_backlog_share_pct,94.14
bijapur_gfp_c12,bench_cycles,19328
bijapur_gfp_c12,bench_egress_gbps,104.76
bijapur_gfp_c12,bench_short_bound_gbps,100.65
bijapur_gfp_c12,bench_short_gbps,100.82
bijapur_gfp_c12,cell_area_um2,12972.1
bijapur_gfp_c12,core_area_um2,36922.4
bijapur_gfp_c12,die_area_um2,37760.7
bijapur_gfp_c12,excepted_endpoints,1084
bijapur_gfp_c12,exceptions,21
bijapur_gfp_c12,hold_slack_ns,0.007518
bijapur_gfp_c12,max_delays_ns,0.8
bijapur_gfp_c12,period_ns,1
bijapur_gfp_c12,power_mw,101.913
bijapur_gfp_c12,setup_slack_ns,0.041268
bijapur_gfp_c12,synth_cells,71870
bijapur_gfp_c12,timed_endpoints,76278
bijapur_gfp_c12,wire_length_um,607050
