name,figure,value
rqc,bench_cycles,8100
rqc,bench_evict_rate_pct,50
rqc,bench_hit_latency_cycles,5
rqc,bench_step_rate_pct,100
rqc,bench_update_rate_pct,100
rqc,cell_area_um2,10744.8
rqc,core_area_um2,39515.1
rqc,die_area_um2,41255.8
rqc,excepted_endpoints,3655
rqc,exceptions,20
rqc,hold_slack_ns,0.01258
rqc,max_delays_ns,6
rqc,period_ns,1
rqc,power_mw,94.629
rqc,setup_slack_ns,0.038097
rqc,synth_cells,48102
rqc,timed_endpoints,77798
rqc,wire_length_um,879528
