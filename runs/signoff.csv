name,figure,value
vdec,bench_dpcm_samples_per_kcycle,3987
vdec,bench_samples_per_kcycle,3990
vdec,cell_area_um2,29459.9
vdec,core_area_um2,58430.8
vdec,die_area_um2,66625.9
vdec,excepted_endpoints,106968
vdec,exceptions,15
vdec,hold_slack_ns,0.014296
vdec,max_delays_ns,11.176
vdec,period_ns,1.176
vdec,power_mw,81.5233
vdec,setup_slack_ns,0.030972
vdec,synth_cells,106791
vdec,timed_endpoints,252868
vdec,wire_length_um,861140
vdec_eco,bench_dpcm_samples_per_kcycle,3987
vdec_eco,bench_samples_per_kcycle,3990
vdec_eco,cell_area_um2,29461
vdec_eco,core_area_um2,58430.8
vdec_eco,die_area_um2,66625.9
vdec_eco,eco_added_share,0.000488173
vdec_eco,eco_moved_share,0
vdec_eco,excepted_endpoints,106968
vdec_eco,exceptions,15
vdec_eco,hold_slack_ns,0.014471
vdec_eco,max_delays_ns,11.176
vdec_eco,period_ns,1.176
vdec_eco,power_mw,81.8171
vdec_eco,setup_slack_ns,0.028664
vdec_eco,synth_cells,106829
vdec_eco,timed_endpoints,252868
vdec_eco,wire_length_um,861201
