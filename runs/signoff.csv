name,figure,value
rqd_engine,bench_engine_cycles_per_symbol,49.447
rqd_engine,bench_ingress_cycles_per_symbol,30.293
rqd_engine,cell_area_um2,12214
rqd_engine,core_area_um2,45633.5
rqd_engine,die_area_um2,47535.9
rqd_engine,excepted_endpoints,0
rqd_engine,exceptions,4
rqd_engine,hold_slack_ns,0.010186
rqd_engine,period_ns,1.219
rqd_engine,power_mw,73.2027
rqd_engine,setup_slack_ns,0.041898
rqd_engine,synth_cells,68424
rqd_engine,timed_endpoints,63836
rqd_engine,wire_length_um,780519
