name,figure,value
ddm_tile,cell_area_um2,408229
ddm_tile,core_area_um2,761990
ddm_tile,die_area_um2,774132
ddm_tile,excepted_endpoints,0
ddm_tile,exceptions,1
ddm_tile,hold_slack_ns,0.047052
ddm_tile,period_ns,8.1459
ddm_tile,power_mw,20.9253
ddm_tile,setup_slack_ns,0.472631
ddm_tile,synth_cells,16539
ddm_tile,timed_endpoints,22844
ddm_tile,wire_length_um,1.04723e+06
