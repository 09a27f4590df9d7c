name,figure,value
niter_pfx,bench_beat_rate_pct,100
niter_pfx,bench_latency_cycles,18
niter_pfx,bench_line_rate_pct,179
niter_pfx,cell_area_um2,12849.3
niter_pfx,core_area_um2,41839.3
niter_pfx,die_area_um2,55435.8
niter_pfx,excepted_endpoints,388
niter_pfx,exceptions,20
niter_pfx,hold_slack_ns,0.005628
niter_pfx,max_delays_ns,10.709
niter_pfx,period_ns,0.709
niter_pfx,power_mw,227.408
niter_pfx,setup_slack_ns,0.014975
niter_pfx,synth_cells,59779
niter_pfx,timed_endpoints,83084
niter_pfx,wire_length_um,923381
niter_pfx_1500,bench_beat_rate_pct,100
niter_pfx_1500,bench_latency_cycles,18
niter_pfx_1500,bench_line_rate_pct,190
niter_pfx_1500,cell_area_um2,12890.5
niter_pfx_1500,core_area_um2,41839.3
niter_pfx_1500,die_area_um2,55435.8
niter_pfx_1500,excepted_endpoints,388
niter_pfx_1500,exceptions,20
niter_pfx_1500,hold_slack_ns,0.006944
niter_pfx_1500,max_delays_ns,10.666
niter_pfx_1500,period_ns,0.666
niter_pfx_1500,power_mw,236.896
niter_pfx_1500,setup_slack_ns,0.009786
niter_pfx_1500,synth_cells,59943
niter_pfx_1500,timed_endpoints,83288
niter_pfx_1500,wire_length_um,939135
niter_pfx_eco,bench_beat_rate_pct,100
niter_pfx_eco,bench_latency_cycles,18
niter_pfx_eco,bench_line_rate_pct,179
niter_pfx_eco,cell_area_um2,12900.3
niter_pfx_eco,core_area_um2,41839.3
niter_pfx_eco,die_area_um2,55435.8
niter_pfx_eco,excepted_endpoints,388
niter_pfx_eco,exceptions,20
niter_pfx_eco,hold_slack_ns,0.004446
niter_pfx_eco,max_delays_ns,10.709
niter_pfx_eco,period_ns,0.709
niter_pfx_eco,power_mw,227.554
niter_pfx_eco,setup_slack_ns,0.014722
niter_pfx_eco,synth_cells,60158
niter_pfx_eco,timed_endpoints,83288
niter_pfx_eco,wire_length_um,935447
niter_pfx_lp,bench_beat_rate_pct,100
niter_pfx_lp,bench_latency_cycles,18
niter_pfx_lp,bench_line_rate_pct,179
niter_pfx_lp,cell_area_um2,13129.7
niter_pfx_lp,core_area_um2,41839.3
niter_pfx_lp,die_area_um2,55435.8
niter_pfx_lp,excepted_endpoints,388
niter_pfx_lp,exceptions,20
niter_pfx_lp,hold_slack_ns,0.006369
niter_pfx_lp,max_delays_ns,10.709
niter_pfx_lp,period_ns,0.709
niter_pfx_lp,power_mw,106.915
niter_pfx_lp,setup_slack_ns,0.008818
niter_pfx_lp,synth_cells,60250
niter_pfx_lp,timed_endpoints,83480
niter_pfx_lp,wire_length_um,962166
