name,figure,value
crm,bench_peak_mpixels_per_s,1188.1
crm,cell_area_um2,7766.65
crm,core_area_um2,57212.9
crm,die_area_um2,58272.6
crm,excepted_endpoints,1906
crm,exceptions,23
crm,hold_slack_ns,0.004318
crm,max_delays_ns,0.8417
crm,period_ns,0.8417
crm,power_mw,59.924
crm,setup_slack_ns,0.004278
crm,synth_cells,51247
crm,timed_endpoints,34961
crm,wire_length_um,448244
