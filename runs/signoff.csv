name,figure,value
ingoda_chip,bench_bist_cycles,5130
ingoda_chip,bench_cycles_per_run,4
ingoda_chip,bench_edge_latency,21
ingoda_chip,bench_func_cycles_per_run,4.002
ingoda_chip,bench_grouped_cycles_per_run,7.593
ingoda_chip,bench_power_end_ns,54854.5
ingoda_chip,bench_power_start_ns,174.5
ingoda_chip,cell_area_um2,485207
ingoda_chip,core_area_um2,3.92468e+06
ingoda_chip,die_area_um2,7.31594e+06
ingoda_chip,excepted_endpoints,15368
ingoda_chip,exceptions,24
ingoda_chip,hold_slack_ns,0.056449
ingoda_chip,max_delays_ns,58.51
ingoda_chip,period_ns,8.51
ingoda_chip,power_mw,144.726
ingoda_chip,setup_slack_ns,0.479553
ingoda_chip,synth_cells,22733
ingoda_chip,timed_endpoints,36783
ingoda_chip,wire_length_um,1.98135e+06
ingoda_chip_1_2,bench_bist_cycles,5130
ingoda_chip_1_2,bench_cycles_per_run,4
ingoda_chip_1_2,bench_edge_latency,21
ingoda_chip_1_2,bench_func_cycles_per_run,4.002
ingoda_chip_1_2,bench_grouped_cycles_per_run,7.593
ingoda_chip_1_2,bench_power_end_ns,54854.5
ingoda_chip_1_2,bench_power_start_ns,174.5
ingoda_chip_1_2,cell_area_um2,487455
ingoda_chip_1_2,core_area_um2,3.92468e+06
ingoda_chip_1_2,die_area_um2,7.31594e+06
ingoda_chip_1_2,excepted_endpoints,15468
ingoda_chip_1_2,exceptions,24
ingoda_chip_1_2,hold_slack_ns,0.051226
ingoda_chip_1_2,max_delays_ns,58.51
ingoda_chip_1_2,period_ns,8.51
ingoda_chip_1_2,power_mw,145.014
ingoda_chip_1_2,setup_slack_ns,0.223408
ingoda_chip_1_2,synth_cells,22907
ingoda_chip_1_2,timed_endpoints,36971
ingoda_chip_1_2,wire_length_um,2.03714e+06
ingoda_chip_eco,bench_bist_cycles,5130
ingoda_chip_eco,bench_cycles_per_run,4
ingoda_chip_eco,bench_edge_latency,21
ingoda_chip_eco,bench_func_cycles_per_run,4.002
ingoda_chip_eco,bench_grouped_cycles_per_run,7.593
ingoda_chip_eco,bench_power_end_ns,54854.5
ingoda_chip_eco,bench_power_start_ns,174.5
ingoda_chip_eco,cell_area_um2,489206
ingoda_chip_eco,core_area_um2,3.92468e+06
ingoda_chip_eco,die_area_um2,7.31594e+06
ingoda_chip_eco,excepted_endpoints,15458
ingoda_chip_eco,exceptions,24
ingoda_chip_eco,hold_slack_ns,0.058968
ingoda_chip_eco,max_delays_ns,58.51
ingoda_chip_eco,period_ns,8.51
ingoda_chip_eco,power_mw,144.932
ingoda_chip_eco,setup_slack_ns,0.029629
ingoda_chip_eco,synth_cells,22908
ingoda_chip_eco,timed_endpoints,36961
ingoda_chip_eco,wire_length_um,2.00942e+06
ingoda_lane,bench_cycles_per_run,4
ingoda_lane,bench_func_cycles_per_run,4.002
ingoda_lane,bench_grouped_cycles_per_run,7.593
ingoda_lane,bench_power_end_ns,54854.5
ingoda_lane,bench_power_start_ns,174.5
ingoda_lane,cell_area_um2,180879
ingoda_lane,core_area_um2,432843
ingoda_lane,die_area_um2,435891
ingoda_lane,excepted_endpoints,0
ingoda_lane,exceptions,6
ingoda_lane,hold_slack_ns,0.069695
ingoda_lane,period_ns,8.51
ingoda_lane,power_mw,11.8445
ingoda_lane,setup_slack_ns,0.101181
ingoda_lane,synth_cells,9590
ingoda_lane,timed_endpoints,12165
ingoda_lane,wire_length_um,424454
