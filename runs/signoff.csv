name,figure,value
prs_engine,bench_occasion_cycles,13063
prs_engine,bench_transform_cycles,5210
prs_engine,cell_area_um2,8253.81
prs_engine,core_area_um2,26685.3
prs_engine,die_area_um2,27410.3
prs_engine,excepted_endpoints,2404
prs_engine,exceptions,21
prs_engine,hold_slack_ns,0.009325
prs_engine,max_delays_ns,0.8138
prs_engine,period_ns,0.8138
prs_engine,power_mw,43.2285
prs_engine,setup_slack_ns,0.025989
prs_engine,synth_cells,51598
prs_engine,timed_endpoints,44389
prs_engine,wire_length_um,379215
prs_engine_compact,bench_occasion_cycles,13063
prs_engine_compact,bench_transform_cycles,5210
prs_engine_compact,cell_area_um2,7443.75
prs_engine_compact,core_area_um2,24762.2
prs_engine_compact,die_area_um2,25460.6
prs_engine_compact,excepted_endpoints,2404
prs_engine_compact,exceptions,21
prs_engine_compact,hold_slack_ns,0.011835
prs_engine_compact,max_delays_ns,0.8138
prs_engine_compact,period_ns,0.8138
prs_engine_compact,power_mw,40.0689
prs_engine_compact,routed_cell_density,0.300609
prs_engine_compact,setup_slack_ns,0.021922
prs_engine_compact,synth_cells,48299
prs_engine_compact,timed_endpoints,44357
prs_engine_compact,wire_length_um,335655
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
prs_engine_fast,cell_area_um2,8390.64
prs_engine_fast,core_area_um2,27006.8
prs_engine_fast,die_area_um2,27736
prs_engine_fast,excepted_endpoints,2404
prs_engine_fast,exceptions,21
prs_engine_fast,hold_slack_ns,0.008069
prs_engine_fast,max_delays_ns,0.6781
prs_engine_fast,period_ns,0.6781
prs_engine_fast,power_mw,44.119
prs_engine_fast,setup_slack_ns,0.015554
prs_engine_fast,synth_cells,51431
prs_engine_fast,timed_endpoints,44351
prs_engine_fast,wire_length_um,374423
prs_engine_lp,bench_occasion_cycles,13063
prs_engine_lp,bench_transform_cycles,5210
prs_engine_lp,cell_area_um2,8112.95
prs_engine_lp,core_area_um2,26685.3
prs_engine_lp,die_area_um2,27410.3
prs_engine_lp,excepted_endpoints,2404
prs_engine_lp,exceptions,21
prs_engine_lp,hold_slack_ns,0.009963
prs_engine_lp,max_delays_ns,0.8138
prs_engine_lp,period_ns,0.8138
prs_engine_lp,power_mw,40.596
prs_engine_lp,setup_slack_ns,0.022884
prs_engine_lp,synth_cells,49966
prs_engine_lp,timed_endpoints,44351
prs_engine_lp,wire_length_um,371525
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
prs_engine_wide,cell_area_um2,8344.72
prs_engine_wide,core_area_um2,26901.8
prs_engine_wide,die_area_um2,27629.7
prs_engine_wide,excepted_endpoints,2404
prs_engine_wide,exceptions,21
prs_engine_wide,hold_slack_ns,0.012126
prs_engine_wide,max_delays_ns,0.8138
prs_engine_wide,period_ns,0.8138
prs_engine_wide,power_mw,36.9215
prs_engine_wide,setup_slack_ns,0.022319
prs_engine_wide,synth_cells,50848
prs_engine_wide,timed_endpoints,45901
prs_engine_wide,wire_length_um,381942
prs_engine_x4,bench_occasion_cycles,10503
prs_engine_x4,bench_transform_cycles,2650
prs_engine_x4,cell_area_um2,10319.8
prs_engine_x4,core_area_um2,30820.8
prs_engine_x4,die_area_um2,31599.5
prs_engine_x4,excepted_endpoints,2404
prs_engine_x4,exceptions,21
prs_engine_x4,hold_slack_ns,0.012139
prs_engine_x4,max_delays_ns,0.8138
prs_engine_x4,period_ns,0.8138
prs_engine_x4,power_mw,46.5638
prs_engine_x4,setup_slack_ns,0.030855
prs_engine_x4,synth_cells,64446
prs_engine_x4,timed_endpoints,54034
prs_engine_x4,wire_length_um,468656
