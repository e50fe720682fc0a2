name,figure,value
cdec_engine,bench_decisions_per_cycle,0.98
cdec_engine,cell_area_um2,6047.24
cdec_engine,core_area_um2,19651.5
cdec_engine,die_area_um2,20901.9
cdec_engine,excepted_endpoints,0
cdec_engine,exceptions,8
cdec_engine,hold_slack_ns,0.004842
cdec_engine,period_ns,1.25
cdec_engine,power_mw,61.4517
cdec_engine,setup_slack_ns,0.057696
cdec_engine,synth_cells,33971
cdec_engine,timed_endpoints,44931
cdec_engine,wire_length_um,263735
