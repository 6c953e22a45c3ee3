name,figure,value
qujing_slh,bench_cycles,102310
qujing_slh,bench_round_units,1
qujing_slh,bench_wots_pk_cycles,12789
qujing_slh,cell_area_um2,14045
qujing_slh,core_area_um2,47870.4
qujing_slh,die_area_um2,50581.1
qujing_slh,excepted_endpoints,20
qujing_slh,exceptions,5
qujing_slh,hold_slack_ns,0.010724
qujing_slh,max_delays_ns,0.941
qujing_slh,period_ns,0.941
qujing_slh,power_mw,48.6961
qujing_slh,setup_slack_ns,0.034944
qujing_slh,synth_cells,75696
qujing_slh,timed_endpoints,83206
qujing_slh,wire_length_um,1.19293e+06
qujing_slh,wots_pk_slots,532.875
qujing_slh_1125,bench_cycles,102310
qujing_slh_1125,bench_round_units,1
qujing_slh_1125,bench_wots_pk_cycles,12789
qujing_slh_1125,cell_area_um2,14108.5
qujing_slh_1125,core_area_um2,47870.4
qujing_slh_1125,die_area_um2,50581.1
qujing_slh_1125,excepted_endpoints,22
qujing_slh_1125,exceptions,6
qujing_slh_1125,hold_slack_ns,0.011362
qujing_slh_1125,max_delays_ns,0.888
qujing_slh_1125,period_ns,0.888
qujing_slh_1125,power_mw,50.3465
qujing_slh_1125,setup_slack_ns,0.020763
qujing_slh_1125,synth_cells,75485
qujing_slh_1125,timed_endpoints,83388
qujing_slh_1125,wire_length_um,1.2285e+06
qujing_slh_1125,wots_pk_slots,532.875
qujing_slh_eco,bench_cycles,102310
qujing_slh_eco,bench_round_units,1
qujing_slh_eco,bench_wots_pk_cycles,12789
qujing_slh_eco,cell_area_um2,14117.7
qujing_slh_eco,core_area_um2,47870.4
qujing_slh_eco,die_area_um2,50581.1
qujing_slh_eco,excepted_endpoints,20
qujing_slh_eco,exceptions,5
qujing_slh_eco,hold_slack_ns,0.013853
qujing_slh_eco,max_delays_ns,0.941
qujing_slh_eco,period_ns,0.941
qujing_slh_eco,power_mw,48.6
qujing_slh_eco,setup_slack_ns,0.042022
qujing_slh_eco,synth_cells,75186
qujing_slh_eco,timed_endpoints,83388
qujing_slh_eco,wire_length_um,1.2223e+06
qujing_slh_eco,wots_pk_slots,532.875
qujing_slh_r2,bench_cycles,52430
qujing_slh_r2,bench_round_units,2
qujing_slh_r2,bench_wots_pk_cycles,6554
qujing_slh_r2,cell_area_um2,15396.4
qujing_slh_r2,core_area_um2,49216.4
qujing_slh_r2,die_area_um2,51964.4
qujing_slh_r2,excepted_endpoints,20
qujing_slh_r2,exceptions,5
qujing_slh_r2,hold_slack_ns,0.014066
qujing_slh_r2,max_delays_ns,0.941
qujing_slh_r2,period_ns,0.941
qujing_slh_r2,power_mw,68.3745
qujing_slh_r2,setup_slack_ns,0.03749
qujing_slh_r2,synth_cells,84408
qujing_slh_r2,timed_endpoints,91591
qujing_slh_r2,wire_length_um,1.22165e+06
qujing_slh_r2,wots_pk_slots,546.167
