name,figure,value
vdec,bench_dpcm_samples_per_kcycle,3987
vdec,bench_samples_per_kcycle,3990
vdec,cell_area_um2,26223.9
vdec,core_area_um2,58430.8
vdec,die_area_um2,66625.9
vdec,excepted_endpoints,108358
vdec,exceptions,15
vdec,hold_slack_ns,0.015123
vdec,max_delays_ns,11.176
vdec,period_ns,1.176
vdec,power_mw,81.9236
vdec,setup_slack_ns,0.028224
vdec,synth_cells,109816
vdec,timed_endpoints,257111
vdec,wire_length_um,829836
vdec_eco,bench_dpcm_samples_per_kcycle,3987
vdec_eco,bench_samples_per_kcycle,3990
vdec_eco,cell_area_um2,26225.2
vdec_eco,core_area_um2,58430.8
vdec_eco,die_area_um2,66625.9
vdec_eco,eco_added_share,0.000751585
vdec_eco,eco_moved_share,7.99559e-06
vdec_eco,excepted_endpoints,108358
vdec_eco,exceptions,15
vdec_eco,hold_slack_ns,0.015839
vdec_eco,max_delays_ns,11.176
vdec_eco,period_ns,1.176
vdec_eco,power_mw,82.2156
vdec_eco,setup_slack_ns,0.026305
vdec_eco,synth_cells,109859
vdec_eco,timed_endpoints,257111
vdec_eco,wire_length_um,829879
