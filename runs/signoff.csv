name,figure,value
wam_bank,bench_bist_fail_latency,3
wam_bank,bench_cycles,3722
wam_bank,bench_timeout_burst_cycles,22
wam_bank,bench_timeout_service_slots,81
wam_bank,cell_area_um2,3575.28
wam_bank,core_area_um2,8285.64
wam_bank,die_area_um2,8706.01
wam_bank,excepted_endpoints,0
wam_bank,exceptions,2
wam_bank,hold_slack_ns,0.007593
wam_bank,period_ns,1
wam_bank,power_mw,43.367
wam_bank,setup_slack_ns,0.009957
wam_bank,synth_cells,24169
wam_bank,timed_endpoints,25363
wam_bank,wire_length_um,168296
wam_router,bench_cycles,2584
wam_router,bench_lookups_per_100_cycles,400
wam_router,cell_area_um2,10195.8
wam_router,core_area_um2,18642.7
wam_router,die_area_um2,19238.6
wam_router,excepted_endpoints,0
wam_router,exceptions,2
wam_router,hold_slack_ns,0.001974
wam_router,period_ns,1
wam_router,power_mw,30.2529
wam_router,setup_slack_ns,0.007234
wam_router,synth_cells,52744
wam_router,timed_endpoints,78991
wam_router,wire_length_um,822102
wam_top,bench_bist_cycles,2680
wam_top,bench_lookups_per_100_cycles,400
wam_top,bench_wake_latency_cycles,12
wam_top,bench_workload_end_ns,4388
wam_top,bench_workload_start_ns,388
wam_top,cell_area_um2,1271.23
wam_top,core_area_um2,71220.4
wam_top,die_area_um2,72559.4
wam_top,excepted_endpoints,1972
wam_top,exceptions,10
wam_top,hold_slack_ns,0.008892
wam_top,max_delays_ns,8.5
wam_top,period_ns,1
wam_top,power_mw,216.328
wam_top,setup_slack_ns,0.072505
wam_top,synth_cells,3594
wam_top,timed_endpoints,20872
wam_top,wire_length_um,403178
