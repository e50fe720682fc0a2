name,figure,value
cdec_engine,bench_decisions_per_cycle,0.98
cdec_engine,cell_area_um2,5870.23
cdec_engine,core_area_um2,20743.3
cdec_engine,die_area_um2,22021.6
cdec_engine,excepted_endpoints,0
cdec_engine,exceptions,8
cdec_engine,hold_slack_ns,0.003373
cdec_engine,period_ns,1.25
cdec_engine,power_mw,60.2936
cdec_engine,setup_slack_ns,0.100937
cdec_engine,synth_cells,33971
cdec_engine,timed_endpoints,44931
cdec_engine,wire_length_um,250773
