name,figure,value
bijapur_gfp,bench_backlog_bound_pct,93.74
bijapur_gfp,bench_backlog_frame_pct,93.96
bijapur_gfp,bench_cycles,13308
bijapur_gfp,bench_egress_gbps,104.74
bijapur_gfp,bench_short_bound_gbps,100.52
bijapur_gfp,bench_short_gbps,101.11
bijapur_gfp,cell_area_um2,10252
bijapur_gfp,core_area_um2,31984.6
bijapur_gfp,die_area_um2,32765.1
bijapur_gfp,excepted_endpoints,8844
bijapur_gfp,exceptions,21
bijapur_gfp,hold_slack_ns,0.007042
bijapur_gfp,max_delays_ns,0.8
bijapur_gfp,period_ns,1
bijapur_gfp,power_mw,96.3649
bijapur_gfp,setup_slack_ns,0.019508
bijapur_gfp,synth_cells,57568
bijapur_gfp,timed_endpoints,59936
bijapur_gfp,wire_length_um,459670
