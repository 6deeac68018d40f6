name,figure,value
tnr_engine,bench_block_cycles,123.62
tnr_engine,cell_area_um2,11369.3
tnr_engine,core_area_um2,51194
tnr_engine,die_area_um2,52203.4
tnr_engine,excepted_endpoints,2730
tnr_engine,exceptions,20
tnr_engine,hold_slack_ns,0.000495
tnr_engine,load_8k120_pct,90.4726
tnr_engine,max_delays_ns,0.941
tnr_engine,period_ns,0.941
tnr_engine,power_mw,86.7578
tnr_engine,setup_slack_ns,0.111224
tnr_engine,synth_cells,50271
tnr_engine,timed_endpoints,79215
tnr_engine,wire_length_um,730090
tnr_top,bench_block_cycles,124
tnr_top,cell_area_um2,12089.5
tnr_top,core_area_um2,488099
tnr_top,die_area_um2,491545
tnr_top,excepted_endpoints,7460
tnr_top,exceptions,20
tnr_top,hold_slack_ns,0.02071
tnr_top,load_8k120_pct,90.7507
tnr_top,max_delays_ns,0.941
tnr_top,period_ns,0.941
tnr_top,power_mw,711.223
tnr_top,setup_slack_ns,0.013292
tnr_top,synth_cells,40238
tnr_top,timed_endpoints,81799
tnr_top,wire_length_um,1.37526e+06
