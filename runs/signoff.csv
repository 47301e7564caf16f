name,figure,value
prs_engine,bench_occasion_cycles,13063
prs_engine,bench_transform_cycles,5210
prs_engine,cell_area_um2,8208.41
prs_engine,core_area_um2,26685.3
prs_engine,die_area_um2,27410.3
prs_engine,excepted_endpoints,2404
prs_engine,exceptions,21
prs_engine,hold_slack_ns,0.011888
prs_engine,max_delays_ns,0.8138
prs_engine,period_ns,0.8138
prs_engine,power_mw,43.2477
prs_engine,setup_slack_ns,0.015446
prs_engine,synth_cells,50806
prs_engine,timed_endpoints,44029
prs_engine,wire_length_um,377849
prs_engine_compact,bench_occasion_cycles,13063
prs_engine_compact,bench_transform_cycles,5210
prs_engine_compact,cell_area_um2,7372.27
prs_engine_compact,core_area_um2,24475.1
prs_engine_compact,die_area_um2,25169.6
prs_engine_compact,excepted_endpoints,2404
prs_engine_compact,exceptions,21
prs_engine_compact,hold_slack_ns,0.012248
prs_engine_compact,max_delays_ns,0.8138
prs_engine_compact,period_ns,0.8138
prs_engine_compact,power_mw,40.2474
prs_engine_compact,routed_cell_density,0.301215
prs_engine_compact,setup_slack_ns,0.022682
prs_engine_compact,synth_cells,45926
prs_engine_compact,timed_endpoints,44267
prs_engine_compact,wire_length_um,329771
prs_engine_eco,bench_occasion_cycles,13063
prs_engine_eco,bench_transform_cycles,5210
prs_engine_eco,cell_area_um2,8385.96
prs_engine_eco,core_area_um2,26685.3
prs_engine_eco,die_area_um2,27410.3
prs_engine_eco,excepted_endpoints,2404
prs_engine_eco,exceptions,21
prs_engine_eco,hold_slack_ns,0.010914
prs_engine_eco,max_delays_ns,0.8138
prs_engine_eco,period_ns,0.8138
prs_engine_eco,power_mw,43.4023
prs_engine_eco,setup_slack_ns,0.014597
prs_engine_eco,synth_cells,51297
prs_engine_eco,timed_endpoints,44299
prs_engine_eco,wire_length_um,393327
prs_engine_fast,bench_occasion_cycles,13063
prs_engine_fast,bench_transform_cycles,5210
prs_engine_fast,cell_area_um2,8425.94
prs_engine_fast,core_area_um2,27006.8
prs_engine_fast,die_area_um2,27736
prs_engine_fast,excepted_endpoints,2404
prs_engine_fast,exceptions,21
prs_engine_fast,hold_slack_ns,0.010746
prs_engine_fast,max_delays_ns,0.6781
prs_engine_fast,period_ns,0.6781
prs_engine_fast,power_mw,44.3363
prs_engine_fast,setup_slack_ns,0.014359
prs_engine_fast,synth_cells,51420
prs_engine_fast,timed_endpoints,44261
prs_engine_fast,wire_length_um,382102
prs_engine_lp,bench_occasion_cycles,13063
prs_engine_lp,bench_transform_cycles,5210
prs_engine_lp,cell_area_um2,8148.53
prs_engine_lp,core_area_um2,26685.3
prs_engine_lp,die_area_um2,27410.3
prs_engine_lp,excepted_endpoints,2404
prs_engine_lp,exceptions,21
prs_engine_lp,hold_slack_ns,0.012769
prs_engine_lp,max_delays_ns,0.8138
prs_engine_lp,period_ns,0.8138
prs_engine_lp,power_mw,40.6929
prs_engine_lp,setup_slack_ns,0.022574
prs_engine_lp,synth_cells,49564
prs_engine_lp,timed_endpoints,44261
prs_engine_lp,wire_length_um,372893
prs_engine_metal,bench_occasion_cycles,13063
prs_engine_metal,bench_transform_cycles,5210
prs_engine_metal,cell_area_um2,8385.96
prs_engine_metal,core_area_um2,26685.3
prs_engine_metal,die_area_um2,27410.3
prs_engine_metal,excepted_endpoints,2404
prs_engine_metal,exceptions,21
prs_engine_metal,hold_slack_ns,0.010949
prs_engine_metal,max_delays_ns,0.8138
prs_engine_metal,period_ns,0.8138
prs_engine_metal,power_mw,43.4024
prs_engine_metal,setup_slack_ns,0.014597
prs_engine_metal,synth_cells,51262
prs_engine_metal,timed_endpoints,44299
prs_engine_metal,wire_length_um,393467
prs_engine_wide,bench_occasion_cycles,13075
prs_engine_wide,bench_transform_cycles,5210
prs_engine_wide,cell_area_um2,8348.52
prs_engine_wide,core_area_um2,26901.8
prs_engine_wide,die_area_um2,27629.7
prs_engine_wide,excepted_endpoints,2404
prs_engine_wide,exceptions,21
prs_engine_wide,hold_slack_ns,0.012239
prs_engine_wide,max_delays_ns,0.8138
prs_engine_wide,period_ns,0.8138
prs_engine_wide,power_mw,36.9862
prs_engine_wide,setup_slack_ns,0.021122
prs_engine_wide,synth_cells,50804
prs_engine_wide,timed_endpoints,45811
prs_engine_wide,wire_length_um,388616
prs_engine_x4,bench_occasion_cycles,10503
prs_engine_x4,bench_transform_cycles,2650
prs_engine_x4,cell_area_um2,10306.5
prs_engine_x4,core_area_um2,30820.8
prs_engine_x4,die_area_um2,31599.5
prs_engine_x4,excepted_endpoints,2404
prs_engine_x4,exceptions,21
prs_engine_x4,hold_slack_ns,0.012245
prs_engine_x4,max_delays_ns,0.8138
prs_engine_x4,period_ns,0.8138
prs_engine_x4,power_mw,46.5396
prs_engine_x4,setup_slack_ns,0.016683
prs_engine_x4,synth_cells,64287
prs_engine_x4,timed_endpoints,53944
prs_engine_x4,wire_length_um,472342
