name,figure,value
kokyu_lin,bench_cycles,24916
kokyu_lin,bench_latency_cycles,13
kokyu_lin,bench_samples_per_cycle,4
kokyu_lin,cell_area_um2,8424.35
kokyu_lin,core_area_um2,20232.4
kokyu_lin,die_area_um2,20301
kokyu_lin,excepted_endpoints,276
kokyu_lin,exceptions,12
kokyu_lin,hold_slack_ns,0.009288
kokyu_lin,max_delays_ns,10.8888
kokyu_lin,period_ns,0.8888
kokyu_lin,power_mw,62.2278
kokyu_lin,setup_slack_ns,0.024764
kokyu_lin,synth_cells,49751
kokyu_lin,timed_endpoints,34362
kokyu_lin,wire_length_um,325880
kokyu_lin_cdc,bench_cycles,24491
kokyu_lin_cdc,bench_latency_cycles,13
kokyu_lin_cdc,bench_samples_per_cycle,4
kokyu_lin_cdc,cell_area_um2,9083.47
kokyu_lin_cdc,cell_power_mw,35.8043
kokyu_lin_cdc,core_area_um2,20232.4
kokyu_lin_cdc,die_area_um2,20301
kokyu_lin_cdc,excepted_endpoints,280
kokyu_lin_cdc,exceptions,14
kokyu_lin_cdc,hold_slack_ns,0.009414
kokyu_lin_cdc,max_delays_ns,10.8333
kokyu_lin_cdc,period_ns,0.8333
kokyu_lin_cdc,power_mw,52.3199
kokyu_lin_cdc,setup_slack_ns,0.021286
kokyu_lin_cdc,synth_cells,52160
kokyu_lin_cdc,timed_endpoints,35950
kokyu_lin_cdc,wire_length_um,371957
kokyu_lin_eco,bench_cycles,24916
kokyu_lin_eco,bench_latency_cycles,13
kokyu_lin_eco,bench_samples_per_cycle,4
kokyu_lin_eco,cell_area_um2,8698.47
kokyu_lin_eco,core_area_um2,20232.4
kokyu_lin_eco,die_area_um2,20301
kokyu_lin_eco,excepted_endpoints,276
kokyu_lin_eco,exceptions,12
kokyu_lin_eco,hold_slack_ns,0.007181
kokyu_lin_eco,max_delays_ns,10.8888
kokyu_lin_eco,period_ns,0.8888
kokyu_lin_eco,power_mw,63.1807
kokyu_lin_eco,setup_slack_ns,0.032163
kokyu_lin_eco,synth_cells,50837
kokyu_lin_eco,timed_endpoints,35378
kokyu_lin_eco,wire_length_um,356052
kokyu_lin_fast,bench_cycles,24491
kokyu_lin_fast,bench_latency_cycles,13
kokyu_lin_fast,bench_samples_per_cycle,4
kokyu_lin_fast,cell_area_um2,8694.89
kokyu_lin_fast,core_area_um2,20232.4
kokyu_lin_fast,die_area_um2,20301
kokyu_lin_fast,excepted_endpoints,276
kokyu_lin_fast,exceptions,12
kokyu_lin_fast,hold_slack_ns,0.00957
kokyu_lin_fast,max_delays_ns,10.8333
kokyu_lin_fast,period_ns,0.8333
kokyu_lin_fast,power_mw,65.9477
kokyu_lin_fast,setup_slack_ns,0.025524
kokyu_lin_fast,synth_cells,52025
kokyu_lin_fast,timed_endpoints,35378
kokyu_lin_fast,wire_length_um,334497
kokyu_lin_low,bench_cycles,24491
kokyu_lin_low,bench_latency_cycles,13
kokyu_lin_low,bench_samples_per_cycle,4
kokyu_lin_low,cell_area_um2,9083.47
kokyu_lin_low,cell_power_mw,35.8078
kokyu_lin_low,core_area_um2,20232.4
kokyu_lin_low,die_area_um2,20301
kokyu_lin_low,excepted_endpoints,276
kokyu_lin_low,exceptions,12
kokyu_lin_low,hold_slack_ns,0.009414
kokyu_lin_low,max_delays_ns,10.8333
kokyu_lin_low,period_ns,0.8333
kokyu_lin_low,power_mw,52.3234
kokyu_lin_low,setup_slack_ns,0.021286
kokyu_lin_low,synth_cells,52153
kokyu_lin_low,timed_endpoints,35946
kokyu_lin_low,wire_length_um,371900
kokyu_lin_metal,bench_cycles,24491
kokyu_lin_metal,bench_latency_cycles,13
kokyu_lin_metal,bench_samples_per_cycle,4
kokyu_lin_metal,cell_area_um2,8940.79
kokyu_lin_metal,core_area_um2,20232.4
kokyu_lin_metal,die_area_um2,20301
kokyu_lin_metal,excepted_endpoints,276
kokyu_lin_metal,exceptions,12
kokyu_lin_metal,hold_slack_ns,0.009075
kokyu_lin_metal,max_delays_ns,10.8333
kokyu_lin_metal,period_ns,0.8333
kokyu_lin_metal,power_mw,66.5937
kokyu_lin_metal,setup_slack_ns,0.019141
kokyu_lin_metal,synth_cells,52075
kokyu_lin_metal,timed_endpoints,35656
kokyu_lin_metal,wire_length_um,345528
kokyu_lin_request,bench_cycles,24491
kokyu_lin_request,bench_latency_cycles,13
kokyu_lin_request,bench_samples_per_cycle,4
kokyu_lin_request,cell_area_um2,9083.47
kokyu_lin_request,cell_power_mw,35.8029
kokyu_lin_request,core_area_um2,20232.4
kokyu_lin_request,die_area_um2,20301
kokyu_lin_request,excepted_endpoints,296
kokyu_lin_request,exceptions,16
kokyu_lin_request,hold_slack_ns,0.009414
kokyu_lin_request,max_delays_ns,10.8333
kokyu_lin_request,period_ns,0.8333
kokyu_lin_request,power_mw,52.3185
kokyu_lin_request,setup_slack_ns,0.021286
kokyu_lin_request,synth_cells,52172
kokyu_lin_request,timed_endpoints,35956
kokyu_lin_request,wire_length_um,372107
kokyu_lin_spare,bench_cycles,24491
kokyu_lin_spare,bench_latency_cycles,13
kokyu_lin_spare,bench_samples_per_cycle,4
kokyu_lin_spare,cell_area_um2,8940.79
kokyu_lin_spare,core_area_um2,20232.4
kokyu_lin_spare,die_area_um2,20301
kokyu_lin_spare,excepted_endpoints,276
kokyu_lin_spare,exceptions,12
kokyu_lin_spare,hold_slack_ns,0.009075
kokyu_lin_spare,max_delays_ns,10.8333
kokyu_lin_spare,period_ns,0.8333
kokyu_lin_spare,power_mw,66.6387
kokyu_lin_spare,setup_slack_ns,0.019207
kokyu_lin_spare,synth_cells,52025
kokyu_lin_spare,timed_endpoints,35654
kokyu_lin_spare,wire_length_um,344979
