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
catboat_pmi_seq,bench_lanes,3
catboat_pmi_seq,bench_report_cycles,44315
catboat_pmi_seq,cell_area_um2,13245.6
catboat_pmi_seq,core_area_um2,42369.5
catboat_pmi_seq,die_area_um2,43567.1
catboat_pmi_seq,excepted_endpoints,0
catboat_pmi_seq,exceptions,2
catboat_pmi_seq,hold_slack_ns,0.00505
catboat_pmi_seq,period_ns,1.01725
catboat_pmi_seq,power_mw,119.267
catboat_pmi_seq,report_cycles_over_budget,-6351.67
catboat_pmi_seq,setup_slack_ns,0.004922
catboat_pmi_seq,synth_cells,70369
catboat_pmi_seq,timed_endpoints,67396
catboat_pmi_seq,wire_length_um,857805
