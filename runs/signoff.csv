name,figure,value
niter_pfx,bench_beat_rate_pct,100
niter_pfx,bench_latency_cycles,11
niter_pfx,bench_line_rate_pct,179
niter_pfx,cell_area_um2,12943.3
niter_pfx,core_area_um2,41839.3
niter_pfx,die_area_um2,55435.8
niter_pfx,excepted_endpoints,392
niter_pfx,exceptions,20
niter_pfx,hold_slack_ns,0.007243
niter_pfx,max_delays_ns,10.709
niter_pfx,period_ns,0.709
niter_pfx,power_mw,226.999
niter_pfx,setup_slack_ns,0.022711
niter_pfx,synth_cells,59968
niter_pfx,timed_endpoints,83086
niter_pfx,wire_length_um,929704
