name,figure,value
ddm_tile,cell_area_um2,409804
ddm_tile,core_area_um2,761990
ddm_tile,die_area_um2,774132
ddm_tile,excepted_endpoints,0
ddm_tile,exceptions,1
ddm_tile,hold_slack_ns,0.057897
ddm_tile,period_ns,8.1459
ddm_tile,power_mw,15.6707
ddm_tile,setup_slack_ns,0.377553
ddm_tile,synth_cells,17472
ddm_tile,timed_endpoints,23210
ddm_tile,wire_length_um,1.15945e+06
ddm_top,bench_cycles,38953
ddm_top,bench_despread_per_cycle,48
ddm_top,bench_lags,48
ddm_top,cell_area_um2,591817
ddm_top,core_area_um2,5.97303e+06
ddm_top,despread_per_lag_cycle,1
ddm_top,die_area_um2,6.06538e+06
ddm_top,excepted_endpoints,10780
ddm_top,exceptions,10
ddm_top,hold_slack_ns,0.047743
ddm_top,max_delays_ns,46.1459
ddm_top,period_ns,8.1459
ddm_top,power_mw,92.659
ddm_top,setup_slack_ns,0.100912
ddm_top,synth_cells,20590
ddm_top,timed_endpoints,31405
ddm_top,wire_length_um,2.52215e+06
