name,figure,value
okehampton_che,bench_cell_rate_pct,100
okehampton_che,cell_area_um2,578800
okehampton_che,core_area_um2,6.32391e+06
okehampton_che,die_area_um2,6.41864e+06
okehampton_che,excepted_endpoints,3040
okehampton_che,exceptions,10
okehampton_che,hold_slack_ns,0.088178
okehampton_che,max_delays_ns,12.66
okehampton_che,period_ns,12.66
okehampton_che,power_mw,133.812
okehampton_che,setup_slack_ns,0.011847
okehampton_che,synth_cells,49345
okehampton_che,timed_endpoints,33318
okehampton_che,wire_length_um,2.43378e+06
okehampton_che_b,bench_cell_rate_pct,100
okehampton_che_b,cell_area_um2,581952
okehampton_che_b,core_area_um2,6.32391e+06
okehampton_che_b,die_area_um2,6.41864e+06
okehampton_che_b,excepted_endpoints,3044
okehampton_che_b,exceptions,10
okehampton_che_b,hold_slack_ns,0.088198
okehampton_che_b,max_delays_ns,12.66
okehampton_che_b,period_ns,12.66
okehampton_che_b,power_mw,134.091
okehampton_che_b,setup_slack_ns,0.01188
okehampton_che_b,synth_cells,49345
okehampton_che_b,timed_endpoints,33320
okehampton_che_b,wire_length_um,2.51321e+06
