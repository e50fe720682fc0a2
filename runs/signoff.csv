name,figure,value
cdec_engine,bench_decisions_per_cycle,0.98
cdec_engine,cell_area_um2,5989.11
cdec_engine,core_area_um2,20743.3
cdec_engine,die_area_um2,22021.6
cdec_engine,excepted_endpoints,0
cdec_engine,exceptions,7
cdec_engine,hold_slack_ns,0.002009
cdec_engine,period_ns,1.25
cdec_engine,power_mw,60.3274
cdec_engine,setup_slack_ns,0.081894
cdec_engine,synth_cells,33971
cdec_engine,timed_endpoints,45124
cdec_engine,wire_length_um,255410
cdec_top,bench_bist_cycles,2577
cdec_top,bench_decisions_per_cycle,0.965
cdec_top,bench_merge_cycles,593
cdec_top,cell_area_um2,4755.33
cdec_top,core_area_um2,146355
cdec_top,die_area_um2,147508
cdec_top,excepted_endpoints,772
cdec_top,exceptions,7
cdec_top,hold_slack_ns,-0.004082
cdec_top,max_delays_ns,1.25
cdec_top,period_ns,1.25
cdec_top,power_mw,366.566
cdec_top,setup_slack_ns,0.010283
cdec_top,synth_cells,22596
cdec_top,timed_endpoints,42957
cdec_top,wire_length_um,405874
