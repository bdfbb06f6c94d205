name,figure,value
ingoda_chip,cell_area_um2,488749
ingoda_chip,core_area_um2,3.92468e+06
ingoda_chip,die_area_um2,7.31594e+06
ingoda_chip,excepted_endpoints,798
ingoda_chip,exceptions,22
ingoda_chip,hold_slack_ns,-1.2861
ingoda_chip,max_delays_ns,18.51
ingoda_chip,period_ns,8.51
ingoda_chip,power_mw,144.854
ingoda_chip,setup_slack_ns,-1.87917
ingoda_chip,synth_cells,22733
ingoda_chip,timed_endpoints,36764
ingoda_chip,wire_length_um,2.21607e+06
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
