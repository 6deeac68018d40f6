name,figure,value
tnr_engine,bench_block_cycles,123.62
tnr_engine,cell_area_um2,11266.2
tnr_engine,core_area_um2,51116.8
tnr_engine,die_area_um2,52125.2
tnr_engine,excepted_endpoints,2738
tnr_engine,exceptions,20
tnr_engine,hold_slack_ns,0.00831
tnr_engine,load_8k120_pct,90.4726
tnr_engine,max_delays_ns,0.941
tnr_engine,period_ns,0.941
tnr_engine,power_mw,86.5111
tnr_engine,setup_slack_ns,0.025744
tnr_engine,synth_cells,49450
tnr_engine,timed_endpoints,79219
tnr_engine,wire_length_um,754544
tnr_top,bench_block_cycles,124
tnr_top,cell_area_um2,11951.4
tnr_top,core_area_um2,487384
tnr_top,die_area_um2,490827
tnr_top,excepted_endpoints,7464
tnr_top,exceptions,20
tnr_top,hold_slack_ns,0.020709
tnr_top,load_8k120_pct,90.7507
tnr_top,max_delays_ns,0.941
tnr_top,period_ns,0.941
tnr_top,power_mw,708.832
tnr_top,setup_slack_ns,0.023247
tnr_top,synth_cells,40454
tnr_top,timed_endpoints,81803
tnr_top,wire_length_um,1.35123e+06
