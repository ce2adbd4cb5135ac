name,figure,value
sf_bank,bench_recall_latency_cycles,4
sf_bank,bench_request_latency_cycles,9
sf_bank,bench_requests_per_kcycle,995
sf_bank,cell_area_um2,1760.17
sf_bank,core_area_um2,19881.5
sf_bank,die_area_um2,19881.5
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.011411
sf_bank,period_ns,0.83333
sf_bank,power_mw,52.8256
sf_bank,setup_slack_ns,0.031542
sf_bank,synth_cells,9322
sf_bank,timed_endpoints,14148
sf_bank,wire_length_um,219223
