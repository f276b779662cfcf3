name,figure,value
fraser_rqd,bench_engine_cycles_per_symbol,49.447
fraser_rqd,bench_ingress_cycles_per_symbol,30.293
fraser_rqd,bench_waves_engine_cycles_per_symbol,46.176
fraser_rqd,bench_waves_ingress_cycles_per_symbol,3.641
fraser_rqd,cell_area_um2,8090.49
fraser_rqd,core_area_um2,371423
fraser_rqd,die_area_um2,374391
fraser_rqd,excepted_endpoints,418
fraser_rqd,exceptions,13
fraser_rqd,hold_slack_ns,0.013877
fraser_rqd,max_delays_ns,3.719
fraser_rqd,period_ns,1.219
fraser_rqd,power_mw,458.84
fraser_rqd,setup_slack_ns,0.06472
fraser_rqd,synth_cells,22016
fraser_rqd,timed_endpoints,43435
fraser_rqd,wire_length_um,1.62321e+06
fraser_rqd_eco,bench_engine_cycles_per_symbol,49.447
fraser_rqd_eco,bench_ingress_cycles_per_symbol,30.293
fraser_rqd_eco,bench_waves_engine_cycles_per_symbol,46.176
fraser_rqd_eco,bench_waves_ingress_cycles_per_symbol,3.641
fraser_rqd_eco,cell_area_um2,7698.17
fraser_rqd_eco,core_area_um2,371423
fraser_rqd_eco,die_area_um2,374391
fraser_rqd_eco,excepted_endpoints,414
fraser_rqd_eco,exceptions,13
fraser_rqd_eco,hold_slack_ns,0.012361
fraser_rqd_eco,max_delays_ns,3.719
fraser_rqd_eco,period_ns,1.219
fraser_rqd_eco,power_mw,459.185
fraser_rqd_eco,setup_slack_ns,0.046982
fraser_rqd_eco,synth_cells,21908
fraser_rqd_eco,timed_endpoints,43415
fraser_rqd_eco,wire_length_um,1.62176e+06
rqd_engine,bench_engine_cycles_per_symbol,49.447
rqd_engine,bench_ingress_cycles_per_symbol,30.293
rqd_engine,cell_area_um2,12322.8
rqd_engine,core_area_um2,45633.5
rqd_engine,die_area_um2,47535.9
rqd_engine,excepted_endpoints,0
rqd_engine,exceptions,4
rqd_engine,hold_slack_ns,0.010043
rqd_engine,period_ns,1.219
rqd_engine,power_mw,73.5846
rqd_engine,setup_slack_ns,0.063325
rqd_engine,synth_cells,68665
rqd_engine,timed_endpoints,63892
rqd_engine,wire_length_um,748129
