name,figure,value
vdec,bench_dpcm_samples_per_kcycle,3987
vdec,bench_samples_per_kcycle,3990
vdec,cell_area_um2,25635.6
vdec,core_area_um2,58430.8
vdec,die_area_um2,66625.9
vdec,excepted_endpoints,106200
vdec,exceptions,15
vdec,hold_slack_ns,0.010467
vdec,max_delays_ns,11.176
vdec,period_ns,1.176
vdec,power_mw,80.1258
vdec,setup_slack_ns,0.058961
vdec,synth_cells,107278
vdec,timed_endpoints,251716
vdec,wire_length_um,853679
vdec_eco,bench_dpcm_samples_per_kcycle,3987
vdec_eco,bench_samples_per_kcycle,3990
vdec_eco,cell_area_um2,25636.8
vdec_eco,core_area_um2,58430.8
vdec_eco,die_area_um2,66625.9
vdec_eco,eco_added_share,0.000750377
vdec_eco,eco_moved_share,0
vdec_eco,excepted_endpoints,106200
vdec_eco,exceptions,15
vdec_eco,hold_slack_ns,0.011024
vdec_eco,max_delays_ns,11.176
vdec_eco,period_ns,1.176
vdec_eco,power_mw,80.44
vdec_eco,setup_slack_ns,0.056187
vdec_eco,synth_cells,107321
vdec_eco,timed_endpoints,251716
vdec_eco,wire_length_um,853718
