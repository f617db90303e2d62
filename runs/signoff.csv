name,figure,value
rqc,bench_cycles,8100
rqc,bench_evict_rate_pct,50
rqc,bench_hit_latency_cycles,5
rqc,bench_step_rate_pct,100
rqc,bench_update_rate_pct,100
rqc,cell_area_um2,10670.6
rqc,core_area_um2,39515.1
rqc,die_area_um2,41255.8
rqc,excepted_endpoints,3726
rqc,exceptions,20
rqc,hold_slack_ns,0.012987
rqc,max_delays_ns,6
rqc,period_ns,1
rqc,power_mw,95.8198
rqc,setup_slack_ns,0.035709
rqc,synth_cells,48102
rqc,timed_endpoints,77976
rqc,wire_length_um,883182
