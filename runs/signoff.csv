name,figure,value
niter_pfx,bench_beat_rate_pct,100
niter_pfx,bench_latency_cycles,11
niter_pfx,bench_line_rate_pct,179
niter_pfx,cell_area_um2,12943.3
niter_pfx,core_area_um2,41839.3
niter_pfx,die_area_um2,55435.8
niter_pfx,excepted_endpoints,392
niter_pfx,exceptions,20
niter_pfx,hold_slack_ns,0.006979
niter_pfx,max_delays_ns,10.709
niter_pfx,period_ns,0.709
niter_pfx,power_mw,227.017
niter_pfx,setup_slack_ns,0.02265
niter_pfx,synth_cells,59968
niter_pfx,timed_endpoints,83086
niter_pfx,wire_length_um,927663
niter_pfx_1500,bench_beat_rate_pct,100
niter_pfx_1500,bench_latency_cycles,11
niter_pfx_1500,bench_line_rate_pct,190
niter_pfx_1500,cell_area_um2,12981.4
niter_pfx_1500,core_area_um2,41839.3
niter_pfx_1500,die_area_um2,55435.8
niter_pfx_1500,excepted_endpoints,392
niter_pfx_1500,exceptions,20
niter_pfx_1500,hold_slack_ns,0.006599
niter_pfx_1500,max_delays_ns,10.666
niter_pfx_1500,period_ns,0.666
niter_pfx_1500,power_mw,235.976
niter_pfx_1500,setup_slack_ns,0.047996
niter_pfx_1500,synth_cells,60346
niter_pfx_1500,timed_endpoints,83290
niter_pfx_1500,wire_length_um,932481
niter_pfx_1500_a1,bench_beat_rate_pct,100
niter_pfx_1500_a1,bench_latency_cycles,11
niter_pfx_1500_a1,bench_line_rate_pct,190
niter_pfx_1500_a1,cell_area_um2,12981.4
niter_pfx_1500_a1,core_area_um2,41839.3
niter_pfx_1500_a1,die_area_um2,55435.8
niter_pfx_1500_a1,excepted_endpoints,392
niter_pfx_1500_a1,exceptions,20
niter_pfx_1500_a1,hold_slack_ns,0.007358
niter_pfx_1500_a1,max_delays_ns,10.666
niter_pfx_1500_a1,period_ns,0.666
niter_pfx_1500_a1,power_mw,235.985
niter_pfx_1500_a1,setup_slack_ns,-0.18554
niter_pfx_1500_a1,synth_cells,60951
niter_pfx_1500_a1,timed_endpoints,83330
niter_pfx_1500_a1,wire_length_um,937611
niter_pfx_eco,bench_beat_rate_pct,100
niter_pfx_eco,bench_latency_cycles,11
niter_pfx_eco,bench_line_rate_pct,179
niter_pfx_eco,cell_area_um2,12997.9
niter_pfx_eco,core_area_um2,41839.3
niter_pfx_eco,die_area_um2,55435.8
niter_pfx_eco,excepted_endpoints,392
niter_pfx_eco,exceptions,20
niter_pfx_eco,hold_slack_ns,0.006999
niter_pfx_eco,max_delays_ns,10.709
niter_pfx_eco,period_ns,0.709
niter_pfx_eco,power_mw,227.161
niter_pfx_eco,setup_slack_ns,0.020897
niter_pfx_eco,synth_cells,60395
niter_pfx_eco,timed_endpoints,83290
niter_pfx_eco,wire_length_um,940459
niter_pfx_lp,bench_beat_rate_pct,100
niter_pfx_lp,bench_latency_cycles,11
niter_pfx_lp,bench_line_rate_pct,179
niter_pfx_lp,cell_area_um2,13004.5
niter_pfx_lp,core_area_um2,41839.3
niter_pfx_lp,die_area_um2,55435.8
niter_pfx_lp,excepted_endpoints,392
niter_pfx_lp,exceptions,20
niter_pfx_lp,hold_slack_ns,0.005151
niter_pfx_lp,max_delays_ns,10.709
niter_pfx_lp,period_ns,0.709
niter_pfx_lp,power_mw,106.21
niter_pfx_lp,setup_slack_ns,0.013958
niter_pfx_lp,synth_cells,60462
niter_pfx_lp,timed_endpoints,83482
niter_pfx_lp,wire_length_um,950567
