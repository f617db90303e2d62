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
rqc_b0,bench_aging_hit_latency_cycles,6
rqc_b0,bench_aging_slot_latency_cycles,7
rqc_b0,bench_aging_slot_more_latency_cycles,8
rqc_b0,bench_aging_update_rate_pct,59
rqc_b0,bench_cycles,10390
rqc_b0,bench_evict_rate_pct,50
rqc_b0,bench_hit_latency_cycles,5
rqc_b0,bench_step_rate_pct,100
rqc_b0,bench_update_rate_pct,100
rqc_b0,cell_area_um2,10670.6
rqc_b0,core_area_um2,39515.1
rqc_b0,die_area_um2,41255.8
rqc_b0,excepted_endpoints,3726
rqc_b0,exceptions,20
rqc_b0,hold_slack_ns,0.013113
rqc_b0,max_delays_ns,6
rqc_b0,period_ns,1
rqc_b0,power_mw,94.685
rqc_b0,setup_slack_ns,0.033896
rqc_b0,synth_cells,48077
rqc_b0,timed_endpoints,77986
rqc_b0,wire_length_um,884539
rqc_c0,bench_aging_hit_latency_cycles,6
rqc_c0,bench_aging_slot_latency_cycles,7
rqc_c0,bench_aging_slot_more_latency_cycles,7
rqc_c0,bench_aging_update_rate_pct,59
rqc_c0,bench_cycles,10308
rqc_c0,bench_evict_rate_pct,50
rqc_c0,bench_fill_read_wait_beats,1
rqc_c0,bench_fill_write_wait_cycles,1
rqc_c0,bench_hit_latency_cycles,5
rqc_c0,bench_replay_same_bank_latency_cycles,7
rqc_c0,bench_step_rate_pct,100
rqc_c0,bench_update_rate_pct,100
rqc_c0,bench_waiting_miss_cycles,11
rqc_c0,cell_area_um2,10812.7
rqc_c0,core_area_um2,39515.1
rqc_c0,die_area_um2,41255.8
rqc_c0,excepted_endpoints,3716
rqc_c0,exceptions,20
rqc_c0,hold_slack_ns,0.012887
rqc_c0,max_delays_ns,6
rqc_c0,period_ns,1
rqc_c0,power_mw,95.1513
rqc_c0,setup_slack_ns,0.046451
rqc_c0,synth_cells,48816
rqc_c0,timed_endpoints,78800
rqc_c0,wire_length_um,866913
rqc_fast,bench_aging_hit_latency_cycles,6
rqc_fast,bench_aging_slot_latency_cycles,7
rqc_fast,bench_aging_slot_more_latency_cycles,8
rqc_fast,bench_aging_update_rate_pct,59
rqc_fast,bench_cycles,10477
rqc_fast,bench_evict_rate_pct,50
rqc_fast,bench_hit_latency_cycles,5
rqc_fast,bench_step_rate_pct,100
rqc_fast,bench_update_rate_pct,100
rqc_fast,cell_area_um2,10790.8
rqc_fast,core_area_um2,39515.1
rqc_fast,die_area_um2,41255.8
rqc_fast,excepted_endpoints,3701
rqc_fast,exceptions,20
rqc_fast,hold_slack_ns,0.011924
rqc_fast,max_delays_ns,5.8888
rqc_fast,period_ns,0.8888
rqc_fast,power_mw,106.132
rqc_fast,setup_slack_ns,0.02463
rqc_fast,synth_cells,48521
rqc_fast,timed_endpoints,77976
rqc_fast,wire_length_um,889633
