name,figure,value
catboat_pmi,bench_lanes,3
catboat_pmi,bench_report_cycles,44315
catboat_pmi,cell_area_um2,13206.7
catboat_pmi,core_area_um2,42369.5
catboat_pmi,die_area_um2,43567.1
catboat_pmi,excepted_endpoints,0
catboat_pmi,exceptions,2
catboat_pmi,hold_slack_ns,0.005184
catboat_pmi,period_ns,1.01725
catboat_pmi,power_mw,75.0253
catboat_pmi,report_cycles_over_budget,-6351.67
catboat_pmi,setup_slack_ns,0.005948
catboat_pmi,synth_cells,70542
catboat_pmi,timed_endpoints,67418
catboat_pmi,wire_length_um,840412
