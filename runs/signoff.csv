name,figure,value
rqc,bench_cycles,8100
rqc,bench_evict_rate_pct,50
rqc,bench_hit_latency_cycles,5
rqc,bench_step_rate_pct,100
rqc,bench_update_rate_pct,100
rqc,cell_area_um2,10546.6
rqc,core_area_um2,39492
rqc,die_area_um2,41232.2
rqc,excepted_endpoints,3620
rqc,exceptions,20
rqc,hold_slack_ns,0.006099
rqc,max_delays_ns,6
rqc,period_ns,1
rqc,setup_slack_ns,0.04674
rqc,synth_cells,48005
rqc,timed_endpoints,77714
rqc,wire_length_um,848701
