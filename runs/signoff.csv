name,figure,value
ddm_tile,cell_area_um2,409893
ddm_tile,core_area_um2,761990
ddm_tile,die_area_um2,774132
ddm_tile,excepted_endpoints,0
ddm_tile,exceptions,1
ddm_tile,hold_slack_ns,0.053728
ddm_tile,period_ns,8.1459
ddm_tile,power_mw,15.647
ddm_tile,setup_slack_ns,0.436626
ddm_tile,synth_cells,17472
ddm_tile,timed_endpoints,23210
ddm_tile,wire_length_um,1.16032e+06
ddm_top,bench_cycles,38953
ddm_top,bench_despread_per_cycle,48
ddm_top,bench_lags,48
ddm_top,cell_area_um2,591852
ddm_top,core_area_um2,5.97303e+06
ddm_top,despread_per_lag_cycle,1
ddm_top,die_area_um2,6.06538e+06
ddm_top,excepted_endpoints,10790
ddm_top,exceptions,10
ddm_top,hold_slack_ns,0.030478
ddm_top,max_delays_ns,46.1459
ddm_top,period_ns,8.1459
ddm_top,power_mw,92.6253
ddm_top,setup_slack_ns,0.189014
ddm_top,synth_cells,20590
ddm_top,timed_endpoints,31410
ddm_top,wire_length_um,2.52312e+06
