name,figure,value
cunene_sf,bench_recall_latency_cycles,4
cunene_sf,bench_request_latency_cycles,9
cunene_sf,bench_requests_per_kcycle,994
cunene_sf,cell_area_um2,9075.1
cunene_sf,core_area_um2,191960
cunene_sf,die_area_um2,191960
cunene_sf,excepted_endpoints,4
cunene_sf,exceptions,9
cunene_sf,hold_slack_ns,0.005277
cunene_sf,max_delays_ns,0.4
cunene_sf,period_ns,0.83333
cunene_sf,power_mw,281.808
cunene_sf,setup_slack_ns,0.011937
cunene_sf,synth_cells,48809
cunene_sf,timed_endpoints,66779
cunene_sf,wire_length_um,717684
sf_bank,bench_recall_latency_cycles,4
sf_bank,bench_request_latency_cycles,9
sf_bank,bench_requests_per_kcycle,994
sf_bank,cell_area_um2,1709.46
sf_bank,core_area_um2,19881.5
sf_bank,die_area_um2,19881.5
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.009946
sf_bank,period_ns,0.83333
sf_bank,power_mw,30.5135
sf_bank,setup_slack_ns,0.016027
sf_bank,synth_cells,9966
sf_bank,timed_endpoints,14172
sf_bank,wire_length_um,167356
