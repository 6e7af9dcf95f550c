name,figure,value
crm,bench_peak_mpixels_per_s,1188.1
crm,cell_area_um2,7803.13
crm,core_area_um2,57212.9
crm,die_area_um2,58272.6
crm,excepted_endpoints,1906
crm,exceptions,23
crm,hold_slack_ns,0.010851
crm,max_delays_ns,0.8417
crm,period_ns,0.8417
crm,power_mw,59.8703
crm,setup_slack_ns,0.008938
crm,synth_cells,51247
crm,timed_endpoints,34961
crm,wire_length_um,456415
crm_eco,bench_peak_mpixels_per_s,1188.1
crm_eco,cell_area_um2,7841.4
crm_eco,core_area_um2,57212.9
crm_eco,die_area_um2,58272.6
crm_eco,eco_changed_cells,296
crm_eco,excepted_endpoints,1906
crm_eco,exceptions,23
crm_eco,hold_slack_ns,0.007717
crm_eco,max_delays_ns,0.8417
crm_eco,period_ns,0.8417
crm_eco,power_mw,59.8883
crm_eco,setup_slack_ns,0.006933
crm_eco,synth_cells,51838
crm_eco,timed_endpoints,34985
crm_eco,wire_length_um,460095
