run,date,level,stage,WNS,TNS,hold,overflow,DRC,area,note
tile-synth-1,2026-12-24,ddm_tile,synth,,,,,,365712,"19291 cells without ABC buffers and ties (4748 flops, 39 clock gates) at LAGS_PER_TILE = 16"
tile-place-1,2026-12-24,ddm_tile,placed,-3.095,-1362.241,-0.009,,,449888,"21331 cells; rst_n recovery through a sg13g2_buf_1 tree; reg2reg +0.433"
tile-place-2,2026-12-24,ddm_tile,placed,-0.111,-5.319,-0.009,,,449915,"21330 cells; setup repair after duplication; utilization 48.3%; rerun gave the same figures"
top-synth-1,2026-12-24,ddm_top,synth,,,,,,410884,"19764 cells without ABC buffers and ties (5922 flops, 9 clock gates)"
top-place-1,2026-12-24,ddm_top,placed,0.017,0.000,-0.648,,,512662,"21595 cells; utilization 53.4% against 52%; tile views from tile-place-2 placement (estimate)"
flow-check-1,2026-12-24,ddm_tile,gpl,,,,,,,"four planted faults each stop the flow; the floorplan check refuses a moved pin"
top-place-2,2026-12-24,ddm_top,placed,0.031,0.000,-0.641,,,512564,"block scan chains run out and back from the west end; otherwise as top-place-1"
top-place-3,2026-12-24,ddm_top,placed,0.144,0.000,-0.636,,,512782,"steer pins centred on the logic band; a rerun gave the same figures"
tile-synth-2,2026-12-24,ddm_tile,synth,,,,,,294953,"15868 cells without ABC buffers and ties (3772 flops, 39 clock gates) at LAGS_PER_TILE = 12"
tile-place-3,2026-12-24,ddm_tile,placed,-0.091,-0.724,0.010,,,361429,"17484 cells at LAGS_PER_TILE = 12 on the L = 16 outline (utilization 38.8%); reg2reg +1.073"
tile-place-4,2026-12-24,ddm_tile,placed,0.093,0.000,-0.013,,,363312,"17627 cells on a first L = 12 outline of 1050.24 x 699.30 um (utilization 50.3%); superseded after tile-cts-1"
tile-cts-1,2026-12-24,ddm_tile,cts,0.048,0.000,0.046,,,404849,"1646 clock buffers (sg13g2_buf_8) on the 699.30 um outline, utilization 56.0%; three tree settings tried, 1183 buffers kept"
top-synth-2,2026-12-24,ddm_top,synth,,,,,,411210,"19790 cells without ABC buffers and ties (5922 flops, 9 clock gates) at LAGS_PER_TILE = 12"
top-place-4,2026-12-24,ddm_top,placed,0.133,0.000,-0.627,,,513198,"21610 cells around the 699.30 um tile; utilization 51.2%; logic band 146.53 um"
tile-place-5,2026-12-24,ddm_tile,placed,-0.077,-1.433,-0.010,,,361407,"17465 cells on 1050.24 x 737.10 um, utilization 47.4% (band 44.5 to 49.5); rst_n recovery; reg2reg +0.669"
top-place-5,2026-12-24,ddm_top,placed,-0.079,-0.079,-0.643,,,512733,"21614 cells, utilization 51.1% (band 49.5 to 51.5); worst path reset synchronizer to u_tile3/rst_n (placed tile view)"
tile-cts-2,2026-12-24,ddm_tile,cts,0.066,0.000,0.050,,,389956,"18712 cells, 1183 clock buffers, latency 0.72 to 2.12 ns, utilization 51.2%"
tile-grt-1,2026-12-24,ddm_tile,grt,-0.10,-3.51,0.04,0,,,"stopped: repair_timing at global route gave no iteration in 6 minutes; scan_en one net of 3814 pins with 93 ns slew"
tile-cts-3,2026-12-24,ddm_tile,cts,0.064,0.000,0.047,,,394619,"scan_en freed from case analysis for one repair_design (666 buffers); 19368 cells, utilization 51.8%"
tile-grt-2,2026-12-24,ddm_tile,grt,-0.012,-0.012,0.050,0,,395048,"no overflow, 32.6% of resources; 24 antenna diodes, none left; rst_n recovery"
