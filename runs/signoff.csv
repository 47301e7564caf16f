name,figure,value
prs_engine,bench_occasion_cycles,13063
prs_engine,bench_transform_cycles,5210
prs_engine,cell_area_um2,8108.32
prs_engine,core_area_um2,26685.3
prs_engine,die_area_um2,27410.3
prs_engine,excepted_endpoints,2404
prs_engine,exceptions,22
prs_engine,hold_slack_ns,0.012189
prs_engine,max_delays_ns,0.8138
prs_engine,period_ns,0.8138
prs_engine,power_mw,43.1919
prs_engine,setup_slack_ns,0.029691
prs_engine,synth_cells,50806
prs_engine,timed_endpoints,35454
prs_engine,wire_length_um,376965
