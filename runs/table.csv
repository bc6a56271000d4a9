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
tile-route-1,2026-12-24,ddm_tile,final,1.869,0.000,-0.053,0,0,395102,"routed on Metal2 to Metal4 in about 10 minutes, router 0 markers, 0 antennas; figures from the flow's own extraction; fill and GDS written"
signoff-tile-1,2026-12-24,ddm_tile,signoff,-0.048,-0.125,0.012,,14831,395100,"SIGNOFF FAIL: scan_out[0] tie net named as the port shorted east_steer_data[12]; clock trunk fanout 16; 74 ports unbuffered; Metal2 and Metal3 min area (patches dropped by extraction)"
tile-cts-5,2026-12-24,ddm_tile,cts,0.134,0.000,0.043,,,400948,"port buffers, renamed tie net, tree with sg13g2_buf_2 leaves and 150 um trunk spacing (no clock net over 8), setup margin 0.25; utilization 52.6%"
tile-grt-3,2026-12-24,ddm_tile,grt,0.200,0.000,0.050,0,,401612,"no overflow, 32.5% of resources; 26 antenna diodes, none left; utilization 52.7%"
tile-place-6,2026-12-24,ddm_tile,placed,-0.065,-1.133,0.033,,,362285,"17586 cells with a buffer at every port and the renamed scan_out[0] tie; utilization 47.5%"
top-place-6,2026-12-24,ddm_top,placed,-0.071,-0.071,-0.643,,,513450,"21716 cells with port buffers, tile views from tile-place-6; utilization 51.1%; logic band 0.38"
tile-route-2,2026-12-24,ddm_tile,final,0.235,0.000,0.002,0,0,401661,"figures from signoff-tile-2; router 0 markers, 0 antennas, utilization 52.7%; patches kept by writing the database before extraction"
signoff-tile-2,2026-12-24,ddm_tile,signoff,0.235,0.000,0.002,,0,401660,"SIGNOFF FAIL on clocks (clock pin slew 159.7 ps at typical, 16 pins over 150) and record only; DRC, LVS, IR, equivalence and gate simulation pass; 20.8 mW"
tile-cts-4,2026-12-24,ddm_tile,cts,,,,,,,"stopped by the stage's own check: 2 clock nets over the fanout limit (clknet_0_u_rotator_b/step_clk[0], 16) with sg13g2_buf_4 leaves and 300 um trunk spacing"
tile-route-3,2026-12-24,ddm_tile,final,0.176,0.000,0.041,0,0,403414,"sg13g2_buf_4 leaves, hold margin 0.08 ns; 19929 cells, utilization 52.9%; clock latency 1.93 ns, slew 125 ps at typical"
signoff-tile-3,2026-12-24,ddm_tile,signoff,0.176,0.000,0.041,,0,403414,"SIGNOFF PASS (27 passed), run with --record; 20.9 mW, IR drop 0.05%, wire 1.045 m"
signoff-tile-4,2026-12-24,ddm_tile,signoff,0.176,0.000,0.041,,0,403414,"SIGNOFF PASS (28 passed), record compared against runs/signoff.csv"
tile-views-1,2026-12-24,ddm_tile,views,,,,,,,"LEF and slow, typical and fast Liberty from 6_final.odb, one session each, extracted wires, no input driving cell; clock tree path 1.00 to 1.37 ns slow, 0.43 to 0.56 ns fast"
top-place-7,2026-12-24,ddm_top,placed,0.000,0.000,-0.639,,,513925,"routed tile views; first try stopped at PDN-0179 on rails in the channels, whose rows are now removed; utilization 51.1%; hold -0.406 at fast"
top-cts-1,2026-12-24,ddm_top,cts,,,,,,,"stopped by the stage's fanout check: 3 clock nets over 8, clknet_0_u_stream/gen_entry[2].entry_clk (16)"
top-cts-2,2026-12-24,ddm_top,cts,,,,,,,"crashed (signal 11 in insert_buffer) while splitting the crowded clock nets by pin name; split now made in the database"
top-cts-3,2026-12-24,ddm_top,cts,0.068,0.000,0.070,,,558275,"SRAM branch leads the registers by 1.52 ns slow and 0.41 ns fast (no delay cells); 695 hold buffers; utilization 52.7%"
top-grt-1,2026-12-24,ddm_top,grt,0.283,0.000,-0.032,0,,564531,"no overflow, 20% of resources; 162 tile antenna diodes, then 60 diodes and 83 jumpers, none left; hold miss u_tile0/drain_i[6] to u_slice0 at fast; utilization 52.9%"
scanfix-1,2026-12-24,both,placed,,,,,,,"clones stitched after their originals in build/scanfix; scan_shift_sim 17 passed, 0 failed, 3774 of 3774 tile and 21029 of 21029 block flops on chains (before 3772 and 21010); placement figures unchanged"
top-route-1,2026-12-24,ddm_top,final,-1.707,-20.010,-0.090,0,1650,564607,"figures from signoff-top-1; router 0 markers, 0 antennas after 14 more diodes; GDS merges SRAM and tile layouts; utilization 52.9%; clock split nets renamed apart from their buffers"
signoff-top-1,2026-12-24,ddm_top,signoff,-1.707,-20.010,-0.090,,1650,564607,"SIGNOFF FAIL (23 passed): crossings unlisted, tie net slew 61.9 ns, 31 pins over 300 fF, recovery -0.714, setup -1.707 (48), hold -0.090 (tile drain), DRC M1.b 1130 and M1.e 520 at the I-row SRAM edge, SRAM BIST_MEN wires in lvs, u_tile0 scan_in in equiv and rtl, no record row; levels, routing, IR, power 109.1 mW, gatesim and mutants pass"
top-eco-1,2026-12-24,ddm_top,eco,-0.056,-0.056,0.017,0,0,565882,"repair after routing on the extracted wires of top-route-1 in a scratch folder, then full reroute; 25 buffers and 16 resized for slew and capacitance, 7 resized for setup, 56 hold buffers; old tile views"
tile-route-4,2026-12-24,ddm_tile,final,0.450,0.000,0.049,0,0,403604,"flow's own extraction now read by the timer; 10_eco added 7 hold buffers (hold margin 0.05) and rerouted the tile; utilization 52.97%"
signoff-tile-5,2026-12-24,ddm_tile,signoff,0.204,0.000,0.052,,0,403604,"SIGNOFF PASS (27 passed), run with --record into build/signoff/ddm_tile; 20.86 mW, wire 1.045 m"
tile-views-2,2026-12-24,ddm_tile,views,,,,,,,"views from tile-route-4 with extracted wires, one session a corner"
top-route-2,2026-12-24,ddm_top,route,-1.102,,-0.123,0,0,,"views with the tile's wires; SRAM branch led by 1.93 ns slow and 0.60 fast; 15 SRAM read enables missed setup; its repair stage reached -0.457 and was lost when eco.tcl was edited during the run"
top-route-3,2026-12-24,ddm_top,final,0.218,0.000,0.044,0,0,581546,"SRAM branch tuned at the slow corner (lead 1.28 slow, 0.32 fast), repair to half the slew limit; repair after routing 16 buffers, 38 resized, 10 hold buffers; utilization 53.47%; flow's own extraction"
signoff-top-2,2026-12-24,ddm_top,signoff,-0.355,-0.555,0.020,,0,581546,"SIGNOFF FAIL on top-route-3: setup -0.355 on 3 endpoints (u_slice2 sum_q), one SRAM output 66.2 fF over its 64 fF, clock slew 167 ps at typical on 6 register pins; DRC, LVS, equiv, rtl, crossings, IR (with 109.6 mW), recovery, hold and slew pass; the rest failed only on pending rows with nothing under them"
top-eco-2,2026-12-24,ddm_top,eco,-1.186,,0.041,0,0,,"repair on top-route-3 with wire capacitance scaled as sign-off scales it and clock leaf buffers; estimate +0.292, after full reroute -1.186 (sample_taken to steering); not taken"
top-eco-3,2026-12-24,ddm_top,eco,-0.866,,0.046,0,0,,"as top-eco-2 with placement estimates for new nets and tile views on scaled wires; estimate +0.232, after full reroute -0.866 (slice 2); not taken, flow changes withdrawn"
own-checks-2,2026-12-24,both,own,-0.355,,-0.292,,,,"make own-checks on signoff-tile-5 and signoff-top-2: flat timing fails (setup -0.355, hold -0.292 slow, -0.195 fast at the tile drain outputs), insertion 4.054 ns slow, utilization 53.0% and 53.5%, current density at most 23.2% with the tile straps read from its LEF"
scan-shift-2,2026-12-24,both,sim,,,,,,,"scan_shift_sim.sh on the final tile and block databases: 17 passed, 0 failed"
four-state-2,2026-12-24,top,sim,,,,,,,"four_state_sim.sh: 6 passed, 0 failed"
own-checks-3,2026-12-24,both,own,-0.355,,0.013,,,,"flat timing on signoff-tile-5 and signoff-top-2 with one stitched SPEF: setup -0.355, hold +0.113 slow and +0.013 fast; 292 drivers without parasitics, none with a load"
eco-inc-1,2026-12-24,ddm_top,eco,,,,,,,"repair on top-route-3 with scaled wires, wires removed on the 440 changed nets only; detailed_route stopped at DRT-1010 (non-orthogonal wire) on nets not touched"
tile-route-5,2026-12-24,ddm_tile,final,0.448,,0.051,0,,409545,"scaled wires, leaf buffers at 0.14 ns (9 leaves); repair stage changed nothing but its report read -0.358 (adjust_rc factors kept through a second extraction); utilization 53.75%"
tile-route-6,2026-12-24,ddm_tile,final,0.448,,0.051,0,,409545,"tile-route-5 routed again with adjust_rc fixed; repair stage changed nothing and wrote the database after an extraction, which dropped the minimum-area patches"
signoff-tile-6,2026-12-24,ddm_tile,signoff,0.484,,0.051,,16665,409545,"SIGNOFF FAIL (24 passed): Metal2 minimum area 9084 (routing) and M2.d 15424, M3.d 1241 (drc); port skew 0.353 ns and clock slew 183 ps from the leaf buffers"
tile-route-7,2026-12-24,ddm_tile,final,0.442,,0.051,0,0,408229,"from the tree on, no leaf buffers in the tile; repair stage 2 fanout buffers and 2 hold buffers, full reroute; utilization 53.57%"
signoff-tile-7,2026-12-24,ddm_tile,signoff,0.473,0.000,0.047,,0,408229,"SIGNOFF PASS (27 passed), run with --record; 20.9 mW, IR 0.05%, clock slew 114 ps, port skew 0.257 ns"
top-route-4x,2026-12-24,ddm_top,eco,-0.373,,0.036,0,,,"scratch, views of tile-route-6; scaled wires, 32 leaf buffers; global route -0.005, detailed route -1.306 (u_detector collected_q[19], a22oi_1 on 0.186 pF), after repair -0.373"
top-route-4y,2026-12-24,ddm_top,cts,,,,,,,"scratch; wires over 300 um buffered: utilization 54.34% after the tree, over the band; stopped"
top-route-4z,2026-12-24,ddm_top,grt,,,,,,,"scratch; timing-driven placement (placed +0.737) and wires over 500 um buffered; incremental global route after 263 buffers gave no output for 30 minutes; stopped"
top-route-4,2026-12-24,ddm_top,grt,,,,77,,,"as 4z on tile-route-7's views: GRT-0116 with 77 overflows; with Metal3 0.40 and Metal5 0.10 no overflow but the incremental route after repair ran 34 minutes in maze routing; stopped"
top-route-5,2026-12-24,ddm_top,route,-1.746,,-0.124,0,,,"committed flow, views of tile-route-7: detailed route -1.746 (tile0 to tile1 steering through a hold cell placed above the channel); repair stage stopped at GRT-0232 after 146 hold buffers; no routed database"
top-route-6,2026-12-24,ddm_top,final,0.257,0.000,0.043,0,0,583486,"tiles' clk pins on a branch of their own, tuned to the block registers' mean arrival less the tile's insertion (tile pins +0.156/+0.018/+0.054/+0.317 ns off at slow); tree +0.305, global route +0.214 (hold +0.080 fast), detailed route +0.218 (hold -0.043 fast), repair 14 buffers, 54 resized, 10 hold buffers, full reroute; no hold cell on a tile net; utilization 53.54%"
signoff-top-3,2026-12-24,ddm_top,signoff,0.257,0.000,0.043,,0,583486,"SIGNOFF FAIL on top-route-6, only because five pending rows (setup, SRAM output capacitance, clock slew) now had nothing failing under them; 27 passed including DRC, LVS, equivalence, crossings, IR; 109.5 mW"
own-checks-4,2026-12-24,both,own,0.085,,0.052,,,,"make own-checks on signoff-tile-7 and signoff-top-3: 0 of 5 failed; flat setup +0.085 (compute reset into u_tile1, recovery), hold +0.184 slow and +0.052 fast; insertion 3.275 ns slow, 1.349 fast; utilization 53.6% and 53.5%; channels 20.16 um"
scan-shift-3,2026-12-24,both,sim,,,,,,,"scan_shift_sim.sh on tile-route-7 and top-route-6: 17 passed, 0 failed"
four-state-3,2026-12-24,top,sim,,,,,,,"four_state_sim.sh: 6 passed, 0 failed"
signoff-top-4,2026-12-24,ddm_top,signoff,0.257,0.000,0.043,,0,583486,"SIGNOFF PASS (30 passed) on top-route-6, run with --record; 109.5 mW, IR 0.15%, clock slew 114 ps at typical, port skew 0.280 ns slow"
top-route-7,2026-12-24,ddm_top,final,0.468,0.000,0.045,0,0,578139,"from the tree on with the SRAM tuning's first-cell guess: SRAM lead 1.136 slow, 0.265 fast, no delay cell; tree +0.303, global route +0.225, detailed route +0.106 (hold -0.019 fast), repair 21 buffers, 60 resized, 22 hold buffers, full reroute; utilization 53.35%"
own-checks-5,2026-12-24,both,own,0.140,,0.052,,,,"make own-checks on signoff-tile-7 and signoff-top-5: 0 of 5 failed; flat setup +0.140 (compute reset into u_tile1), hold +0.193 slow and +0.052 fast; insertion 3.328 ns slow, 1.360 fast; utilization 53.6% and 53.4%; channels 20.16 um; current density at most 19.2%"
scan-shift-4,2026-12-24,both,sim,,,,,,,"scan_shift_sim.sh on tile-route-7 and top-route-7: 17 passed, 0 failed"
four-state-4,2026-12-24,top,sim,,,,,,,"four_state_sim.sh: 6 passed, 0 failed"
signoff-top-5,2026-12-24,ddm_top,signoff,0.479,0.000,0.045,,0,578139,"SIGNOFF PASS (30 passed) on top-route-7, run with --record; 109.4 mW, IR 0.14%, clock slew 125 ps at typical, port skew 0.266 ns slow"
top-route-8,2026-12-25,ddm_top,grt,,,,94,,,"scratch: Metal5 straps over every block row (180 straps, 1846 added rail stacks); global route overflow 94, 76 on Metal5, all in the integrator channel"
top-route-9,2026-12-25,ddm_top,final,0.109,0.000,0.044,0,0,,"scratch: straps outside the SRAM band (106, 1163 stacks), port buffers, SRAM branch chains, leaf repeaters, tile branch on routed wire values; grt no overflow; leaf-buffer inputs up to 0.34 ns of clock slew"
clock-slew-1,2026-12-25,both,own,,,,,,,"clock slew script with the 0.230 ns clock-path limit on signoff-tile-7 and signoff-top-5: tile pass (0.176 ns slow), block 16 pins over (0.734 ns)"
stamps-1,2026-12-25,both,make,,,,,,,"stub stages: fresh checkout reruns 0 of 30, block-only edit 6, tile floorplan edit 28"
verif-mutants-1,2026-12-25,ddm_top,mutants,,,,,,,"snapshot assertion in: top 29 of 30, control 15 of 20; the enable survivor still survives (mutants run without assertions)"
scan-reset-gate-1,2026-12-25,both,sim,,,,,,,"scan_reset_sim.sh on the final netlists of signoff-tile-7 and signoff-top-5: 3 passed, 0 failed"
clean-1,2026-12-25,both,signoff,0.144,0.000,0.046,0,0,581720,"make signoff from a clean clone of 6fae91c (997ede6 taken in before the block stages): tile SIGNOFF PASS (signoff-tile-8 figures); block stopped in sign-off on u_sram_i1 B_DOUT[2] 65.6 fF against 64 fF"
clean-2,2026-12-25,both,signoff,0.109,0.000,0.059,0,0,581720,"make signoff again at 13a51c6 from the repair stage of each level: tile SIGNOFF PASS; block SIGNOFF FAIL on one antenna net (281.7 against 200); own checks 2 of 5 failed (flat setup -0.202, block clock slew 0.438)"
signoff-tile-8,2026-12-25,ddm_tile,signoff,0.381,0.000,0.043,,0,408302,"SIGNOFF PASS (27 passed) in clean-2, run with --record; 20.93 mW, IR 0.05%"
signoff-top-6,2026-12-25,ddm_top,signoff,0.109,0.000,0.059,,0,581720,"SIGNOFF FAIL (28 of 29 passed) in clean-2, run with --record: antenna detector_write_data[3] 281.72 against 200; 111.3 mW, IR 0.09%"
own-checks-6,2026-12-25,both,own,-0.202,,0.059,,,,"own checks in clean-2: 2 of 5 failed; flat setup -0.202 (compute reset into u_tile2), block clock slew 14 pins over 0.230 ns; insertion 3.409 slow, 1.439 fast; channels 20.16; utilization 53.6% and 53.5%"
release-tile-1,2026-12-25,ddm_tile,release,0.381,0.000,0.043,,0,408302,"signoff run --release on clean-2: SIGNOFF PASS (28 passed)"
handoff-1,2026-12-25,both,handoff,,,,,,,"make handoff on clean-2: 31 views read back, 0 failed; handoff-fail refused 3 of 15"
scan-reset-1,2026-12-25,ddm_top,bench,,,,,,,"+test=scan_reset extra bench, seeds 11 to 13, from random flops and SRAMs: pass; branch coverage 100% with it"
release-top-1,2026-12-25,ddm_top,release,0.109,0.000,0.059,,0,581720,"signoff run --release on clean-2: SIGNOFF FAIL, 29 passed, failed antenna (detector_write_data[3])"
four-state-5,2026-12-25,top,sim,,,,,,,"four_state_sim.sh in clean-2: 6 passed, 0 failed"
scan-shift-5,2026-12-25,both,sim,,,,,,,"scan_shift_sim.sh on clean-2: 17 passed, 0 failed"
top-route-10,2026-12-25,ddm_top,grt,0.219,0.000,0.074,0,,,"scratch: tree wires measured round the macros, 294 repeaters on 139 wires, tile reset branch (19 buf_8); a first version with a repeater beside every driver (322) stopped in hold repair with GRT-0232"
clean-3,2026-12-25,both,signoff,-1.304,-41.694,0.039,0,,,"make signoff at e4e967d from the block's tree stage: tile SIGNOFF PASS; block ECO split a fanout net behind a sg13g2_buf_1 and read setup -1.304 after the reroute; stopped in the block's sign-off"
signoff-tile-9,2026-12-25,ddm_tile,signoff,0.381,0.000,0.043,,0,408302,"SIGNOFF PASS (28 passed) in clean-3"
clean-4,2026-12-25,both,signoff,-0.355,,0.043,0,0,594822,"make signoff at 1954b6a from the ECO of each level: ECO with buf_1 and buf_2 barred split fanout nets behind dlygate4sd3_1; second round -0.355"
signoff-tile-10,2026-12-25,ddm_tile,signoff,0.381,0.000,0.043,,0,408302,"SIGNOFF PASS (28 passed) in clean-4"
signoff-top-7,2026-12-25,ddm_top,signoff,-0.355,,0.043,,0,594822,"SIGNOFF FAIL in clean-4, run with --record: slack -0.355, port skew 0.594 at u_stream/gen_entry[0].entry[31], antenna only on the stale pending row"
own-checks-7,2026-12-25,both,own,-0.355,,0.043,,,,"own checks in clean-4: 2 of 6 failed (flat setup -0.355 on the block's own path, strict antenna 8 gates at 200.01 to 206.80); clock slew passes, block 0.224 ns"
antenna-strict-1,2026-12-25,ddm_top,own,,,,,,,"strict antenna deck on clean-2's GDS: FAIL, 3 gates of one net at 280.46 on Metal3, none at the tile edges; 660 s"
clean-5,2026-12-25,both,signoff,0.278,0.000,0.049,0,0,594950,"make signoff at d8e366e from the ECO of each level, in a fresh clone over clean-4's stage files: ECO second round +0.278; tile SIGNOFF PASS; block SIGNOFF FAIL on port skew only (and the stale antenna row)"
signoff-tile-11,2026-12-25,ddm_tile,signoff,0.381,0.000,0.043,,0,408302,"SIGNOFF PASS (27 passed, lock N/A in the clone) in clean-5, run with --record"
signoff-top-8,2026-12-25,ddm_top,signoff,0.278,0.000,0.049,,0,594950,"SIGNOFF FAIL (27 passed) in clean-5, run with --record: port skew 0.586 ns at u_stream/gen_entry[0].entry[31]; antenna failed only on the stale pending row; 113.5 mW, IR 0.18%"
release-tile-2,2026-12-25,ddm_tile,release,0.381,0.000,0.043,,0,408302,"signoff run --release on clean-5: SIGNOFF PASS (28 passed)"
own-checks-8,2026-12-25,both,own,0.278,,0.049,,,,"own checks on clean-5: flat +0.278/+0.049, clock slew block 0.216 ns none over, insertion 3.463/1.442, utilization 53.6%/53.9%, channels 20.16, current density pass; strict antenna fail (antenna-strict-2)"
antenna-strict-2,2026-12-25,ddm_top,own,,,,,,,"strict antenna deck on clean-5's GDS: FAIL, 8 gates at cumulative 200.01 to 206.80, six SRAM input gates of u_sram_i2"
scan-shift-6,2026-12-25,both,sim,,,,,,,"scan_shift_sim.sh on clean-5: 17 passed, 0 failed"
four-state-6,2026-12-25,top,sim,,,,,,,"four_state_sim.sh at d8e366e: 6 passed, 0 failed"
scan-reset-gate-2,2026-12-25,both,sim,,,,,,,"scan_reset_sim.sh on the final netlists of clean-5: 3 passed, 0 failed"
handoff-2,2026-12-25,both,handoff,,,,,,,"make handoff -j2 on clean-5: 31 views read back, 0 failed; block insertion 3.119/1.940/1.302 ns"
top-eco-4,2026-12-25,ddm_top,eco,0.336,0.000,0.054,,,,"ECO of 02d2516 on clean-5's routed block: u_stream/delaybuf_0_clk and delaybuf_3_clk taken out (entries 0 and 2 were 0.61 ns late); signoff --only clocks: port skew 0.369 ns slow (was 0.586)"
antenna-strict-3,2026-12-25,ddm_top,own,,,,,,,"strict antenna deck on top-eco-4's GDS: the same 8 gates at cumulative 200.01 to 206.80 after a 15% margin repair; within the 220 that sign-off's notes allow"
clean-6,2026-12-25,both,signoff,0.336,0.000,0.054,0,0,594884,"make signoff from a fresh clone of 02d2516 with an empty build (d617ed6 pulled in before the block's sign-off, no stamp changed): 0 steps failed in 3 h 20 min; SIGNOFF PASS at both levels, own checks and simulations pass"
signoff-tile-12,2026-12-25,ddm_tile,signoff,0.381,0.000,0.043,,0,408302,"SIGNOFF PASS (27 passed) in clean-6, make signoff from an empty build at 02d2516, with --record; 20.93 mW"
release-tile-3,2026-12-25,ddm_tile,release,0.381,0.000,0.043,,0,408302,"signoff run --release on clean-6: SIGNOFF PASS (28 passed)"
signoff-top-9,2026-12-25,ddm_top,signoff,0.336,0.000,0.054,,0,594884,"SIGNOFF PASS (29 passed) in clean-6, with --record: port skew 0.369 ns, clock-pin slew 109 ps typ, 113.5 mW, IR 0.18%"
release-top-2,2026-12-25,ddm_top,release,0.336,0.000,0.054,,0,594884,"signoff run --release on clean-6: SIGNOFF PASS (30 passed)"
own-checks-9,2026-12-25,both,own,0.306,,0.054,,,,"own checks in clean-6: 0 of 6 failed; flat +0.306/+0.054, clock slew block 0.222 tile 0.170 slow, insertion 3.476/1.445, utilization 53.6%/53.9%, channels 20.16, current density pass, strict antenna pass"
antenna-strict-4,2026-12-25,ddm_top,own,,,,,,,"strict antenna deck in clean-6: PASS, 8 gates at cumulative 200.01 to 206.80 within the 220 allowance (739 s)"
four-state-7,2026-12-25,top,sim,,,,,,,"four_state_sim.sh in clean-6: 6 passed, 0 failed"
scan-shift-7,2026-12-25,both,sim,,,,,,,"scan_shift_sim.sh in clean-6: 17 passed, 0 failed"
scan-reset-gate-3,2026-12-25,both,sim,,,,,,,"scan_reset_sim.sh on the final netlists of clean-6: 3 passed, 0 failed"
handoff-3,2026-12-25,both,handoff,,,,,,,"make handoff on clean-6: 31 views read back, 0 failed; block insertion 3.122/1.942/1.303 ns"
release-top-3,2026-12-25,ddm_top,release,0.336,0.000,0.054,,0,594884,"signoff run --release on clean-6 after make signoff had recorded its figures: SIGNOFF PASS (30 passed)"
own-checks-fail-3,2026-12-25,both,own,,,,,,,"make own-checks-fail on clean-6: every bad input failed as intended, with the strict antenna cases at 240 (fails) and 210 (passes, listed)"
repro-1,2026-12-25,ddm_tile,placed,,,,,,,"8_grt repeats byte for byte; placed varies with the buffer removal order of flow/duplicate.tcl (handles sorted as addresses): 16 runs gave 2 databases, order 24 of 32 gives clean-6's; fixed to name order, 7 of 7 runs equal"
power-baseline-1,2026-12-25,both,power,,,,,,,"flat_power.sh on clean-6: typical func 124.79 mW (sta), 138.56 mW with SRAMs from access counts; slow 117.02, fast 169.16; shift 85.53 / 71.64 / 103.99; 99.49% of pins annotated"
power-trial-1,2026-12-25,ddm_tile,7_cts,0.283,,0.076,,,433377,"bin and drain data held at zero: 23,951 cells; flat at the tree stage without parasitics 112.53 mW against 116.29 mW (tiles 17.75 against 18.69 mW each); drain part raised power"
cts-size-1,2026-12-25,ddm_tile,8_grt,0.265,,0.080,,,388648,"clock buffers sized to their loads' slew (0.15 ns slow, placement estimates): clock group 18.45 to 11.63 mW, worst clock pin 0.192 ns, mean insertion 2.33 to 2.70 ns"
power-trial-2,2026-12-25,both,7_cts,0.256,,0.073,,,397243,"W1 and W2 at the tree stage, flat without parasitics: block 116.28 to 90.74 mW with SRAMs counted (W1 alone 94.13, W2 alone 105.50); tile 18.69 to 12.34 mW"
verif-mutants-3,2026-12-25,both,rtl,,,,,,,"landing checks on 6996e5e: 6 passed; tile lines 100% branches 99.1%, mutants 29/30 and 19/20; top 100% and 100%, 29/30 and 15/20"
r11,2026-12-25,ddm_tile,10_eco,-0.685,,0.049,,,400944,"make signoff of f18db00 stopped after the tile: 9_route +0.403 ns, the ECO's fanout repair put sg13g2_buf_1 on antenna-loaded nets (1.156 ns slew on the read-out select); fixed in 943beb2"
r12,2026-12-26,ddm_tile,signoff,0.352,,0.046,,0,400955,"make signoff of 943beb2 stopped after the tile: SIGNOFF FAIL on clocks only, port skew 0.502 ns slow (13 of 3,835 port registers); 14.76 mW at the tile's run; W2 turned off in afa8fd1"
r13,2026-12-26,both,6_final,,,,,,,"second build of the stage inputs of 4d0b5d2 on r14's machine, stopped after the block's final database: every stage file from the tile's synthesis to both final databases byte-identical to r14's; tile GDS differs in date records only (build folder lost with the machine)"
r14,2026-12-26,both,signoff,0.265,,0.054,,,590491,"make signoff of 4d0b5d2 from an empty build: tile SIGNOFF PASS, block SIGNOFF FAIL on electrical only (fanout3655 net at 2.652 ns slew slow); continued at aab902e with the slew stage (build folder lost with the machine)"
signoff-tile-13,2026-12-26,ddm_tile,signoff,0.437,0.000,0.054,,0,409893,"SIGNOFF PASS (27 passed) in r14 with --record; 15.65 mW; port skew 0.2404 ns slow"
signoff-top-10,2026-12-26,ddm_top,signoff,0.265,0.000,0.054,,,590491,"SIGNOFF FAIL in r14 on electrical only: 5 pins over their slew limit at slow, fanout3630/A 2.652 ns against 2.507; 90.68 mW"
release-tile-4,2026-12-26,ddm_tile,release,0.437,0.000,0.054,,0,409893,"signoff run --release on r14's tile: SIGNOFF PASS (28 passed)"
slew-stage-1,2026-12-26,ddm_top,11_slew,0.272,,0.052,,,,"flow/slew.tcl on r14's routed block: 5 pins over 1.75 ns slow, fanout3655 sized to sg13g2_buf_2, 2 nets rerouted, 0 pins left over, 0 routing violations"
clean-7,2026-12-26,both,signoff,0.272,0.000,0.052,0,0,590493,"make signoff of 16985e7 from a fresh clone with an empty build, with --record: SIGNOFF PASS at both levels; release 1.1's layouts"
repro-2,2026-12-26,both,6_final,,,,,,,"second build of 16985e7 beside clean-7 (make top-final): every stage file of both levels, the tile's views and both final netlists byte-identical; GDS differ in date records only (342 and 56 records)"
signoff-tile-14,2026-12-26,ddm_tile,signoff,0.437,0.000,0.054,,0,409893,"SIGNOFF PASS (27 passed) in clean-7 with --record: 15.65 mW, port skew 0.2404 ns slow, clock-pin slew 119.2 ps typ, IR 0.03%"
release-tile-5,2026-12-26,ddm_tile,release,0.437,0.000,0.054,,0,409893,"signoff run --release on clean-7's tile after its figures were recorded: SIGNOFF PASS (28 passed)"
signoff-top-11,2026-12-26,ddm_top,signoff,0.272,0.000,0.052,,0,590493,"SIGNOFF PASS (29 passed) in clean-7 with --record: 90.68 mW, port skew 0.323 ns slow, clock-pin slew 116.8 ps typ, IR 0.14%"
release-top-4,2026-12-26,ddm_top,release,0.272,0.000,0.052,,0,590493,"signoff run --release on clean-7's block after its figures were recorded: SIGNOFF PASS (30 passed), record 19 of 19"
handoff-4,2026-12-26,both,handoff,,,,,,,"make handoff on clean-7: 31 views read back, 0 failed; block insertion 3.145/1.951/1.306 ns, tile 1.517/0.953/0.639 ns"
own-checks-10,2026-12-26,both,own,0.272,,0.052,,,,"own checks in clean-7: 0 of 8 failed; flat +0.272/+0.052, clock slew tile 0.183 block 0.194 slow, insertion 3.643/1.503, tile pins -0.045 to -0.002 slow, utilization 53.8%/53.8%, channels 20.16, current density at most 26.3%, strict antenna 0 markers, flat power 12 passed"
antenna-strict-5,2026-12-26,ddm_top,own,,,,,,,"strict antenna deck in clean-7: PASS, 0 markers"
power-final-1,2026-12-26,both,power,,,,,,,"flat_power.sh in clean-7: typical func 99.01 mW (sta), 112.79 mW with SRAMs from access counts (release 1.0: 138.56, -18.6%); slow 95.73, fast 137.78; shift 86.61 / 72.61 / 105.21; 99.96% of pins annotated"
four-state-8,2026-12-26,top,sim,,,,,,,"four_state_sim.sh in clean-7: 6 passed, 0 failed"
scan-shift-8,2026-12-26,both,sim,,,,,,,"scan_shift_sim.sh in clean-7: 17 passed, 0 failed; block chain 7 at 2,446 flops"
scan-reset-gate-4,2026-12-26,both,sim,,,,,,,"scan_reset_sim.sh on the final netlists of clean-7 with a 2,400-cycle shift, shorter than chain 7: 3 passed, 0 failed"
scan-reset-gate-5,2026-12-26,both,sim,,,,,,,"scan_reset_sim.sh of c41c2cd (2,500-cycle shift) on the final netlists of clean-7: 3 passed, 0 failed"
own-checks-fail-4,2026-12-26,both,own,,,,,,,"make own-checks-fail on clean-7: every bad input failed as intended"
top-bench-s1,2026-12-26,ddm_top,bench,,,,,,,"signoff --only lock,design,bench,coverage,mutants with the status_release case of 7165123: all passed; coverage 100%/100%, mutants 29/30 and 15/20; the case fails on the RTL before 34d8800 (5 of 5 captures read the pre-reset counts)"
four-state-9,2026-12-26,top,sim,,,,,,,"four_state_sim.sh of 7165123 on the RTL: 13 passed, 0 failed (control outputs and 12 status power-ups); the RTL before 34d8800 fails all 12 power-ups with 49 unknown bits"
clean-8,2026-12-26,both,make,,,,,,,"make signoff of 34d8800, moved to 7165123 before any sign-off, stopped at the block's slew stage (test_mode 1.80 ns, no driver to size), resumed on a4f7473; SIGNOFF PASS at both levels, own checks 2 of 8 failed (clock-path slew at one block pin, strict antenna 2 gates)"
signoff-tile-15,2026-12-26,ddm_tile,signoff,0.437,0.000,0.054,,0,409893,"SIGNOFF PASS (27 passed) in clean-8 with --record: figures equal to signoff-tile-14"
release-tile-6,2026-12-26,ddm_tile,release,0.437,0.000,0.054,,0,409893,"signoff run --release on clean-8's tile after its figures were recorded: SIGNOFF PASS (28 passed)"
signoff-top-12,2026-12-26,ddm_top,signoff,0.189,0.000,0.030,,0,591772,"SIGNOFF PASS (29 passed) in clean-8 with --record: 92.61 mW, port skew 0.356 ns slow, clock-pin slew 99.1 ps typ, IR 0.16%"
release-top-5,2026-12-26,ddm_top,release,0.189,0.000,0.030,,0,591772,"signoff run --release on clean-8's block after its figures were recorded: SIGNOFF PASS (30 passed)"
handoff-5,2026-12-26,both,handoff,,,,,,,"make handoff on clean-8: 31 views read back, 0 failed; block insertion 3.029/1.881/1.262 ns, tile 1.517/0.953/0.639 ns"
own-checks-11,2026-12-26,both,own,0.189,,0.030,,,,"own checks in clean-8: 2 of 8 failed; clock slew block 0.297 ns at clock_repeater_1443988/A (1 pin over 0.230), tile 0.183; strict antenna 2 gates at 414.46; flat +0.189/+0.030, insertion 3.427/1.421, tile pins +0.006 to +0.072 slow, utilization 53.8%/53.8%, channels 20.16, current density at most 38.4%, flat power 12 passed"
antenna-strict-6,2026-12-26,ddm_top,own,,,,,,,"strict antenna deck in clean-8: FAIL, 2 gates inside u_tile0 at cumulative 414.46 (Metal4 377.34), 4 within 220; a GDS of the block's 10_eco database gives the same"
power-final-2,2026-12-26,both,power,,,,,,,"flat_power.sh in clean-8: typical func 100.95 mW (sta), 114.73 mW with SRAMs from access counts (release 1.0: 138.56, -17.2%); slow 97.37, fast 140.04; shift 87.03 / 72.96 / 105.68; 99.96% of pins annotated"
four-state-10,2026-12-26,top,sim,,,,,,,"four_state_sim.sh in clean-8: 13 passed, 0 failed"
own-checks-fail-5,2026-12-26,both,own,,,,,,,"make own-checks-fail on clean-8: every bad input failed as intended"
clock-mid-trial-1,2026-12-26,ddm_top,trial,0.189,,0.004,,0,,"a sg13g2_buf_8 at the routed midpoint of clock_repeater_net_1433978 (1,246 um) on a copy of clean-8's build: 0.14 and 0.11 ns at slow on the flow's extraction, 0 router violations; not signed off, not in the flow"
scan-shift-9,2026-12-26,both,sim,,,,,,,"scan_shift_sim.sh in clean-8: 17 passed, 0 failed; block chain 7 at 2,446 flops"
scan-reset-gate-6,2026-12-26,both,sim,,,,,,,"scan_reset_sim.sh (2,500-cycle shift) on the final netlists of clean-8: 3 passed, 0 failed"
release-tile-7,2026-12-26,ddm_tile,release,0.437,0.000,0.054,,0,409893,"signoff run --release on the tile as clean-8's second pass rebuilt it: SIGNOFF PASS (28 passed)"
slew-trial-1,2026-12-26,ddm_top,trial,0.189,,0.004,,0,591852,"the new slew stage on a copy of clean-8's ECO database: 2 clock nets split (0.297 and 0.224 ns), 6 u_tile0 inputs given a diode, strict antenna deck PASS (18 markers within 220); its second session stopped after writing its database because the script was rewritten under it"
slew-trial-2,2026-12-26,ddm_top,trial,0.189,,0.004,,0,591852,"two runs of the same second session from commit 962161d: no error, database byte-identical to clean-9's block slew stage"
clean-9,2026-12-26,both,make,,,,,,,"make signoff of 825a077, moved to 962161d before any stage that it changes ran; every stage file to the ECO byte-identical to clean-8's; first invocation failed the block's sign-off (levels, lvs: tile GDS written again after its sign-off), second invocation on the same build rebuilt no stage: second invocation: SIGNOFF PASS at both levels, own checks 0 of 8 failed, simulations passed, make signoff: 0 steps failed"
signoff-tile-16,2026-12-26,ddm_tile,signoff,0.437,0.000,0.054,,0,409893,"SIGNOFF PASS (27 passed) in clean-9's first invocation, on the tile GDS that the block's make later wrote again"
release-tile-8,2026-12-26,ddm_tile,release,0.437,0.000,0.054,,0,409893,"signoff run --release on clean-9's first tile GDS: SIGNOFF PASS (28 passed)"
signoff-top-13,2026-12-26,ddm_top,signoff,0.189,0.000,0.030,,0,591852,"clean-9 first invocation: SIGNOFF FAIL, levels and lvs (no tile run had judged the rewritten tile GDS), 27 passed; power 30.04 mW without the tiles; DRC 63 min with the tiles' layout"
signoff-tile-17,2026-12-26,ddm_tile,signoff,0.437,0.000,0.054,,0,409893,"SIGNOFF PASS (27 passed) on the rewritten tile GDS of clean-9, between the two invocations"
signoff-tile-18,2026-12-26,ddm_tile,signoff,0.437,0.000,0.054,,0,409893,"SIGNOFF PASS (27 passed) in clean-9's second invocation with --record"
signoff-top-14,2026-12-26,ddm_top,signoff,0.189,0.000,0.030,,0,591852,"SIGNOFF PASS (29 passed) in clean-9's second invocation with --record: 92.63 mW, port skew 0.356 ns, clock-pin slew 99.1 ps typical, IR 0.16%"
release-tile-9,2026-12-26,ddm_tile,release,0.437,0.000,0.054,,0,409893,"signoff run --release on clean-9's tile after signoff-tile-18: SIGNOFF PASS (28 passed)"
handoff-6,2026-12-26,both,handoff,,,,,,,"make handoff on clean-9: 31 views read back, 0 failed; block insertion 3.029/1.881/1.262 ns, tile 1.517/0.953/0.639 ns, as clean-8"
release-top-6,2026-12-27,ddm_top,release,0.189,0.000,0.030,,0,591852,"signoff run --release on clean-9's block after signoff-top-14 had recorded its figures: SIGNOFF PASS (30 passed)"
antenna-strict-7,2026-12-27,ddm_top,own,,,,,,,"strict antenna deck in clean-9: PASS, 18 markers, 4 gates at 200.86 to 205.04 within 220, none above (clean-8: 2 gates at 414.46)"
own-checks-fail-6,2026-12-27,both,own,,,,,,,"make own-checks-fail on clean-9: every bad input failed as intended (a first call through signoff.mk alone had no platform folder and stopped at its current density case)"
power-final-3,2026-12-27,both,power,,,,,,,"flat_power.sh in clean-9: typical func 100.96 mW (sta), 114.74 mW with SRAMs from access counts (release 1.0: 138.56, -17.2%); slow 97.38, fast 140.06; shift 87.03 / 72.96 / 105.68; 99.96% of pins annotated"
four-state-11,2026-12-27,top,sim,,,,,,,"four_state_sim.sh in clean-9: 13 passed, 0 failed"
own-checks-12,2026-12-27,both,own,0.189,,0.030,,,,"own checks in clean-9's second invocation: 0 of 8 failed; clock slew tile 0.183 ns and block 0.189 ns, none over 0.230; strict antenna deck passed; insertion 3.427/1.421 ns; current density at most 38.4%"
scan-shift-10,2026-12-27,both,sim,,,,,,,"scan_shift_sim.sh in clean-9: 17 passed, 0 failed; block chain 7 at 2,446 flops"
scan-reset-gate-7,2026-12-27,both,sim,,,,,,,"scan_reset_sim.sh (2,500-cycle shift) on the final netlists of clean-9: 3 passed, 0 failed"
repro-2,2026-12-27,ddm_tile,signoff,0.437,0.000,0.054,,0,409893,"make tile-signoff of 89ad9d1 from an empty build on a new machine: SIGNOFF PASS (28 passed), record 14 of 14 equal to clean-9's recorded figures"
clock-slew-alone-1,2026-12-27,ddm_tile,own,,,,,,,"clock_slew.tcl with CLOCK_SLEW_ALONE=1 on repro-2's tile: FAIL at slow in func and shift, 3 pins over 0.230 ns (clkbuf_0_clk/A 0.351, delaybuf_28_clk/A 0.349, port clk 0.349); typical 0.212 and fast 0.129 ns pass"
clean-10,2026-12-27,both,make,,,,,,,"make signoff of 7a36ac4 from an empty build, moved to 8ca927f before the own checks: SIGNOFF PASS at both levels, own checks 1 of 8 failed (tile clock balance: u_tile2 +0.115, u_tile3 +0.139 ns slow), simulations passed; make signoff: 1 steps failed"
signoff-tile-19,2026-12-27,ddm_tile,signoff,0.378,0.000,0.058,,0,409804,"SIGNOFF PASS (27 passed) in clean-10 with --record: tile clock port buffered, 15.67 mW, port skew 0.236 ns, clock-pin slew 116.3 ps typical"
clock-slew-alone-2,2026-12-27,ddm_tile,own,,,,,,,"clock_slew.tcl with CLOCK_SLEW_ALONE=1 on signoff-tile-19: 6 passed, worst 0.177 ns slow at clkbuf_leaf_10_clk_regs/A, port clk 0.045 ns"
release-tile-10,2026-12-27,ddm_tile,release,0.378,0.000,0.058,,0,409804,"signoff run --release on clean-10's tile after signoff-tile-19: SIGNOFF PASS (28 passed)"
signoff-top-15,2026-12-27,ddm_top,signoff,0.101,0.000,0.048,,0,591834,"SIGNOFF PASS (29 passed) in clean-10 with --record: 92.66 mW, port skew 0.341 ns, clock-pin slew 106.1 ps typical, IR 0.16%; worst setup u_slice2/partial_q[9] to sum_q[20]"
release-top-7,2026-12-27,ddm_top,release,0.101,0.000,0.048,,0,591834,"signoff run --release on clean-10's block after signoff-top-15: SIGNOFF PASS (30 passed)"
handoff-7,2026-12-27,both,handoff,,,,,,,"make handoff on clean-10: 31 views read back, 0 failed; block insertion 3.055/1.898/1.272 ns, tile 1.698/1.060/0.705 ns"
own-checks-13,2026-12-27,both,own,0.101,,0.048,,,,"own checks in clean-10: 1 of 8 failed, tile clock balance (u_tile2 +0.115, u_tile3 +0.139 ns slow, limit 0.10); clock slew flat tile 0.177 and block 0.181 ns, tile alone 0.177 ns; insertion 3.459/1.434 ns; current density at most 38.1%"
antenna-strict-8,2026-12-27,ddm_top,own,,,,,,,"strict antenna deck in clean-10: PASS, 20 markers, 4 gates at 200.25 within 220"
power-final-4,2026-12-27,both,power,,,,,,,"flat_power.sh in clean-10: typical func 101.00 mW (sta), 114.78 mW with SRAMs from access counts; slow 97.41, fast 140.11; shift 87.05 / 72.97 / 105.70; 99.96% of pins annotated"
four-state-12,2026-12-27,top,sim,,,,,,,"four_state_sim.sh in clean-10: 13 passed, 0 failed"
scan-shift-11,2026-12-27,both,sim,,,,,,,"scan_shift_sim.sh in clean-10: 17 passed, 0 failed; block chain 7 at 2,446 flops"
scan-reset-gate-8,2026-12-27,both,sim,,,,,,,"scan_reset_sim.sh (2,500-cycle shift) on the final netlists of clean-10: 3 passed, 0 failed"
slew-trial-2,2026-12-27,ddm_top,slew,0.101,,0.015,,,,"slew stage of 3d175bb on a copy of clean-10's block: tile clock offsets +0.080/-0.027/+0.125/+0.147 ns slow, after three dlygate4sd1_1 to buf_2 swaps and the reroute -0.038/-0.035/-0.005/+0.014 slow, -0.031 to -0.009 fast"
clean-11,2026-12-27,both,make,,,,,,,"make signoff of 3d175bb on a copy of clean-10's build: slew stages and all after them rebuilt; the block's slew stage swapped three tile clock delay cells; SIGNOFF PASS at both levels, own checks 0 of 8 failed, simulations passed; make signoff: 0 steps failed"
signoff-tile-20,2026-12-27,ddm_tile,signoff,0.378,0.000,0.058,,0,409804,"SIGNOFF PASS (27 passed) in clean-11 with --record on the tile GDS written again (figures as signoff-tile-19)"
signoff-top-16,2026-12-27,ddm_top,signoff,0.101,0.000,0.048,,0,591817,"SIGNOFF PASS (29 passed) in clean-11 with --record: 92.66 mW, port skew 0.341 ns, clock-pin slew 106.1 ps typical, IR 0.16%"
release-tile-11,2026-12-27,ddm_tile,release,0.378,0.000,0.058,,0,409804,"signoff run --release on clean-11's tile after signoff-tile-20: SIGNOFF PASS (28 passed)"
release-top-8,2026-12-27,ddm_top,release,0.101,0.000,0.048,,0,591817,"signoff run --release on clean-11's block after signoff-top-16: SIGNOFF PASS (30 passed)"
handoff-8,2026-12-27,both,handoff,,,,,,,"make handoff on clean-11: 31 views read back, 0 failed; block insertion 3.055/1.898/1.272 ns, tile 1.698/1.060/0.705 ns"
own-checks-14,2026-12-27,both,own,0.101,,0.048,,,,"own checks in clean-11: 0 of 8 failed; tile clock offsets -0.038 to +0.014 ns slow, -0.032 to -0.009 ns fast; clock slew flat tile 0.177 and block 0.181 ns, tile alone 0.177 ns; insertion 3.459/1.434 ns; current density at most 38.1%"
antenna-strict-9,2026-12-27,ddm_top,own,,,,,,,"strict antenna deck in clean-11: PASS, 20 markers, 4 gates at 200.25 within 220"
power-final-5,2026-12-27,both,power,,,,,,,"flat_power.sh in clean-11: typical func 101.00 mW (sta), 114.78 mW with SRAMs from access counts; slow 97.41, fast 140.11; shift 87.05 / 72.97 / 105.70; 99.96% of pins annotated"
four-state-13,2026-12-27,top,sim,,,,,,,"four_state_sim.sh in clean-11: 13 passed, 0 failed"
scan-shift-12,2026-12-27,both,sim,,,,,,,"scan_shift_sim.sh in clean-11: 17 passed, 0 failed; block chain 7 at 2,446 flops"
scan-reset-gate-9,2026-12-27,both,sim,,,,,,,"scan_reset_sim.sh (2,500-cycle shift) on the final netlists of clean-11: 3 passed, 0 failed"
own-checks-fail-7,2026-12-27,both,own,,,,,,,"make own-checks-fail on clean-10: every bad input failed as intended, the two new clock-slew cases (tile alone under the lowered limit, tile SPEF with half its nets) among them"
own-checks-fail-8,2026-12-27,both,own,,,,,,,"make own-checks-fail on clean-11: every bad input failed as intended"
