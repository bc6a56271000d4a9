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
