name,figure,value
catboat_pmi,bench_lanes,4
catboat_pmi,bench_report_cycles,31335
catboat_pmi,cell_area_um2,12850
catboat_pmi,core_area_um2,46055.2
catboat_pmi,die_area_um2,47304.7
catboat_pmi,excepted_endpoints,0
catboat_pmi,exceptions,2
catboat_pmi,hold_slack_ns,0.00457
catboat_pmi,period_ns,1.01725
catboat_pmi,power_mw,121.611
catboat_pmi,report_cycles_over_budget,-6665
catboat_pmi,setup_slack_ns,0.006711
catboat_pmi,synth_cells,74904
catboat_pmi,timed_endpoints,66632
catboat_pmi,wire_length_um,727912
