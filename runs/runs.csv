run,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
place_first_netlist,detailed placement,118167,15635,-542.2,-87023.1,,0.0999,,ideal clocks; clk_smp -542.2 clk_half -201.4 clk_qtr -28.2 pclk +223.7
place_current_rtl,detailed placement,92832,12471,-126.7,-12600.8,-11.7,0.0990,,ideal clocks; clk_smp -126.7 clk_half -95.7 clk_qtr +6.6 pclk +4090.7
place_booth,detailed placement,91078,12149,-118.5,-12631.4,-12.4,,,ideal clocks; Booth multipliers; clk_smp -118.5 clk_half -64.4 clk_qtr -41.2 pclk +4138.5
place_e8_split,detailed placement,92068,12248,-72.7,-5528.8,-12.0,,,ideal clocks; split e8 sum and Booth (commit 5e913b3); clk_smp -72.7 clk_half -36.3 clk_qtr +12.6 pclk +4121.8
place_b,detailed placement,88530,11966,-79.4,,-11.8,,,ideal clocks; commit 681f54a (carry-save e5); clk_smp -79.4 (e1 cross term) clk_half -21.3 clk_qtr -39.6
route_b,routed and GDS,,,-179.2,,,0,0,commit 681f54a with route.mk of 65dd2fe; tree-step repair WNS -179.2 on 1138 endpoints (scan_in[15] budget fault) and 8561 hold buffers; global route no overflow; detailed route 0 violations after 9 iterations; no sign-off run yet
place_c,detailed placement,87110,11834,-73.7,-1614.3,-12.0,,,ideal clocks; commit 1c3870b (carry-save e1); clk_smp -73.7 (alignment mask) clk_half -7.4 clk_qtr +38.8; tree step WNS -165.6 on 1022 endpoints and 358 hold buffers
place_d,detailed placement,87316,11873,-46.4,-771.7,-10.8,,,ideal clocks; commit 2f87111 (registered alignment mask); clk_smp -46.4 clk_half -19.2 clk_qtr -20.0; tree step built and routed as route_d
route_d,routed and GDS; whole sign-off,98727,13021,-74.4,-5950.0,-59.6,0,0,"frozen RTL 2f87111, flow scripts 1cce5c0; sign-off run (config 8fc7f28) at SS: clk_qtr -74.4 clk_smp -63.1 clk_half -5.1; hold func FF -6.1, shift FF -59.6 (TNS -7599.4); IR 10.3%/10.8%; DRC 92 M7.W.2; detailed route 0 violations in 2 h 05 min; 8760 hold buffers"
route_g,global placement (stopped in the tree step; continued as route_h),88672,,,,,,,"commits 67b063a (qtr reset copy), f4f8171 (M7 grid straps, pclk driver, test_mode repair), 3a20b8e (pclk repeaters), c6a59a5 (table columns on the site grid after MPL-0041 in its first start); early sign-off pass (lock, placement, exceptions, constrained, sdc) and floorplan and scan targets met at global placement"
route_h,routed and GDS; partial sign-off,97466,,-24.6,,-58.8,0,0,"RTL 67b063a, flow scripts 6306eb8 (shift-mode hold repair, functional setup repair, port buffers); sign-off at SS: func setup -24.6 (swap counter), func hold -36.6 (renamed scan port), shift hold -58.8/-43.6/-35.0 at SS/TT/FF; global route -68.0 with its own parasitics; detailed route 0 violations in 1 h 51 min on 10 threads; final netlist broken by port-net names (structure, equiv, rtl fail; fixed in e198cd3); insertion 501.4/507.4/505.4 ps"
route_i,global route (tree step repeat),,,,,,0,,"placement of route_h, scripts 4589432 (port buffers of e198cd3): tree step line for line as route_h (-92.1 ps after cts_setup); not routed"
route_j,routed and GDS; whole sign-off,98608,,-18.3,,-3.2,0,0,"RTL 67b063a, placement of route_h, flow scripts 385be90 (bypass taps); tree step -60.3 ps after cts_setup, global route -50.7 ps (TNS -2393.6) at SS and -2.7 hold at FF with global-route parasitics; detailed route 0 violations in 1 h 41 min on 10 threads; sign-off run signoff-j: func SS setup -18.3 (clk_half correlator), hold FF -3.2 (capture macro inputs), IR 10.3%/8.0%, clock slew 83.1 ps at TT; clock report insertion 533.2/504.9/505.9, crossing 53.7 ps at SS; SLVT 10.2%"
route_l,global route (tree-step trial),,,-55.0,-2449.5,-34.2,0,,"route_j's scripts with functional hold repaired one corner a session and setup repair without buffer removal: hold at global route -34.2 ps at SS and -18.5 at FF on clock crossings; not adopted"
place_k,detailed placement,88509,12008,-37.6,-709.5,-11.9,,,"ideal clocks; commit 64931db (clk_smp copies of the swap and capture offsets); clk_smp -37.6 clk_half +10.0 clk_qtr +182.7 pclk +4146.7"
route_k,global route,,,-50.7,-976.6,1.9,0,,"placement of place_k, flow scripts 385be90; cts_setup -41.6 ps; at global route clk_half -50.7, clk_smp -30.2 (swap counter), hold met at SS (+21.2) and FF (+1.9); 6357 functional hold buffers; not routed"
place_n,detailed placement,88086,11991,-79.1,-2137.6,-11.9,,,"ideal clocks; commit e64b4e4 (registered alignment flags, registered feedback pick); clk_smp -51.1 clk_half -79.1 (pick register through the window multiplexers to t1) clk_qtr +205.1 pclk +4157.6; superseded by 2d11bcc"
place_o,detailed placement,87296,11949,-54.0,-1665.1,-11.6,,,"ideal clocks; commit 2d11bcc (registered feedback sample in the lanes); clk_smp -54.0 (branch B cross-term multiplier, u_cross.imag_low_carry to imag_low) clk_half -10.9 (basis t2 to y2_im) clk_qtr +212.7 pclk +4155.9"
release_1,routed and GDS; whole sign-off; own checks,97754,12943,-27.1,-63.8,-14.2,0,0,"make signoff FLOW_CORES=12 SIGNOFF_CORES=12 from a clean clone of commit 4c6404e (RTL 64931db, tree step de849a8/445d8d8); placement as place_k; cts_setup -39.8 ps; detailed route 0 violations in 1 h 23 min on 12 threads (32.6 GB); SIGNOFF FAIL, 23 pass: electrical slew 343.6 ps behind one placement buffer, setup -27.1 ps (swap counter), hold -14.2 ps at FF (feedback port), IR 10.18%/7.90%, clock slew 97.3 ps at TT; clock report insertion 516.6/547.7/491.2, crossing 41.8 ps at SS; SLVT 10.7%; scan shift 16 chains pass; power 69.3 mW"
place_p,detailed placement,87320,11951,-56.3,-1480.4,-11.6,,,"ideal clocks; commit 336f319 (RTL 2d11bcc; fixed outline 196.569 x 164.468 um; grid 9dfebfa; scan ports on their chains' clocks); clk_smp -56.3 (branch B cross-term multiplier, u_cross.real_low_carry to real_low) clk_half -35.4 (basis t2 to y2_im) clk_qtr +339.4 pclk +4124.2; power straps take 46.4% of M7 and 8.8% of M5 track length"
route_p,routed and GDS; whole sign-off; own checks,90620,12310,-1.5,-2.2,-10.4,0,0,"placement place_p, tree step and route scripts of commit 2e03846; tree step 53 min on 10 threads, 2,511 hold cells (release_1 7,285), setup 0.0 ps on placement parasitics; global route -40.2 ps at SS (own session, 109 endpoints), hold +3.1 at FF, no overflow; detailed route 1 h 5 min on 12 threads, 0 violations, 32.7 GB; sign-off SIGNOFF FAIL with 24 checks passed: setup -1.5 ps (func SS), hold -2.5 ps func FF, -10.4 ps shift SS, slew 328.1 ps at FF (16 pins), ir 2.54%/2.50% and clock slew pass (stale pending rows fail); clock report insertion 330.5/355.5/352.0 ps at SS, crossing 49.6 ps at SS, skew 52.8 ps; SLVT 9.5%; scan shift 16 chains pass; power 65.6 mW"
eco_p,ECO stage on route_p (failed),,,+3.4,,+3.0,,4,"make eco FLOW_NAME=flow-p: setup session +3.4 ps at SS, hold session +3.0 ps at FF (29 BUFx2), both session figures; route of the changed nets 15 min 33 s, 8.6 GB peak, 4 violations on M2 left, so the stage stopped and no database was written"
eco_clock,ECO clock session on route_p (global route of the changed nets only),,,-1.5,,-5.1,,,"flow/eco_clock.tcl on a copy of route_p's 6_final.odb with sign-off's SS SPEF: 16 BUFx3_ASAP7_75t_SL delay buffers ahead of 183 early clk_smp registers in three rounds; clock report with sign-off SPEF and placement parasitics for the 32 changed nets: crossing 36.6/36.9/37.1 ps at SS/TT/FF (route_p 49.6/46.1/44.1), skew clk_smp 51.0 ps at SS; setup -1.5 ps at SS unchanged; hold -2.4 ps at SS (3), -5.1 ps at FF (19); no detailed route, no sign-off"
eco_p2,ECO stage on route_p; whole sign-off,90662,12314,+3.6,,+3.0,,1,"make eco FLOW_NAME=flow-p ECO_CORES=4, commit 921275d (no clock session): slow net net9427 split, setup +3.4 ps at SS in the session, 30 hold buffers at FF, 10 shift hold buffers; route round 1 left 4 violations, round 2 (2 nets released) 0; sign-off (-j 8, 57 min) SIGNOFF FAIL with 25 passed: slack and electrical fail only on stale pending rows, routing fails on one M2 corner spacing miss between a rerouted and a held net; crossing pairs 49.6 ps at SS (clock report)"
eco_p3,ECO stage on route_p; whole sign-off and own checks,90683,12315,+3.5,,-3.0,,1,"make eco FLOW_NAME=flow-p ECO_CORES=4, commit 31b9659 with the route script of 49065d8: clock session 16 delay buffers for 183 registers (crossing 49.6 to 34.5 ps in the session), 35 hold buffers, 10 shift hold buffers; route rounds 1 (251 nets, 6 shorts) and 2 (112 nets, 0); stage 74 min, 13.6 GB peak; make signoff-checks: SIGNOFF FAIL with 26 passed, hold -3.0 ps at FF (7 endpoints on moved clocks) and -0.6 ps at TT, the same corner spacing miss as eco_p2; clock report crossing 36.1/36.3/36.4 ps, insertion 333.5/355.5/352.0 ps at SS, skew 52.8 ps; views built and within 5 ps of flat timing; SLVT, floorplan, phase, scan shift, four-state pass; power 65.7 mW"
eco_p4,ECO stage on route_p; partial sign-off,,,+3.5,,+2.7,,6,"make eco FLOW_NAME=flow-p ECO_NAME=flow-p-eco4 ECO_CORES=4, commit 8410047: endpoints on clock nets changed by the clock session held to 13 ps in the hold and shift sessions; 104 hold buffers at FF (79 on moved clocks), 8 and 9 shift hold buffers; route round 1 (395 nets, 54 min, 18.6 GB) left 12 violations, round 2 (124 nets) 0; stage 91 min; signoff run --only slack,electrical,routing,drc,lvs,clocks -j 10: setup and hold met in both modes at SS/TT/FF, electrical, drc, lvs, clocks pass, routing 6 corner spacing misses (5 M2, 1 M4) between rerouted and held nets; clock report passes, crossing 36.0/36.3/36.4 ps"
eco_p5,route round after sign-off's routing check on eco_p4; partial sign-off,,,+3.5,,+2.7,,0,"commit 4583cf5 run by hand from eco_p4's filled database, 4 threads: the 12 nets of eco_p4's 6 corner spacing misses released, 112 nets routed, 0 router violations, 5 min 19 s, 7.1 GB; sign-off routing check on the round's database found no miss (648 s); signoff run --only slack,electrical,routing,drc,lvs,clocks -j 4: all six pass, setup +3.5 ps at SS, hold +2.7 ps at FF, DRC 0"
place_m60,detailed placement,86790,11914,-20.8,-94.5,-11.9,,,"floorplan setup repair with a 60 ps margin (FLOORPLAN_SETUP_MARGIN) on the synthesis of the current RTL (2d11bcc), make place FLOW_NAME=fp-m60 FLOW_CORES=2; ideal clocks at SS; clk_smp -20.8 clk_half +26.2 clk_qtr +316.9 pclk +4143.4; floorplan repair ended at +44.5 ps with 736 cells resized (610 Vt); SLVT 9.5%"
grt_pclk,global route (trial of the pclk repeater fix),,,,,,0,,"commit 0ac48f3's tree hook on release_3's placement (synthesis, floorplan and placement copied from the release clone, their stamps unchanged), make global-route FLOW_CORES=3: the hook put the three pclk repeaters on u_clocks.u_apb_mux.u_mux/A1; slew at A1 on the global routes 32.5 ps at SS and 27.7 ps at FF against release_3's 335.7 and 329.7 (limit 320); cts_setup 0.2 ps after repair as in release_3; no overflow; not routed"
release_3,clean-checkout make signoff with the ECO stage; whole sign-off and own checks,90252,12284,+3.2,,-9.2,0,0,"fresh clone of commit 60cae7b, make signoff FLOW_CORES=12 ECO_CORES=8 SIGNOFF_CORES=10, 5 h 33 min, 32.4 GB peak; placement as place_m60 (clk_smp -20.8 ps); tree step setup -0.2 to +0.2 ps; global route no overflow, slew 335.7 ps on the pclk input of the APB clock mux; detailed route 1 h 28 min, 0 violations; ECO: 17 clock delay buffers (crossing 52.4 to 33.8 ps), 160 hold buffers at FF, 12 in shift, 4 route rounds (14, 0, 0, 0 router violations), sign-off's routing check 8 misses after round 2, 1 after round 3, none after round 4; the sign-off call with --record --release ended in SIGNOFF ERROR (the pair is refused); signoff run --record -j 10 on the same database: SIGNOFF FAIL, 24 passed, electrical (slew 320.5 ps at the mux input A1), slack (hold -9.2 ps at FF on the reset synchronizer, moved by the ECO clock session), clocks (slew 65.3 ps at TT on 14 pclk tree pins); clock report passes (insertion 343.6/358.3/357.3 ps at SS, crossing 34.8 ps); views built and read, boundary comparison one miss (6.8 ps); SLVT 9.7%, floorplan, phase, scan shift, four-state pass; IR 2.54%; power 65.6 mW"
route_q,tree step to sign-off on release_3 placement (trial); whole sign-off and own checks,90286,12287,+2.5,,+3.3,0,0,"not a clean checkout: release_3's synthesis, floorplan and placement (stamps unchanged), make route FLOW_CORES=12 at 33eb832 (dfe05ab merged before global route), make signoff FLOW_CORES=12 ECO_CORES=14 SIGNOFF_CORES=12 at 0316dc6, 2 h 59 min, 26.1 GB (route 1 h 30 min, 32.8 GB); two clk_apb leaf buffers moved (45.2, 23.7 um); tree step setup -0.2 to +0.2 ps; global route no overflow, 617,739 um, eight input port cells moved to their pins; detailed route 0 violations; ECO: 21 clock delay buffers (crossing 52.5 to 34.7 ps), changed nets on placement parasitics, 194 hold buffers at FF (sync_reset_n -9.8 to 13.5 ps), 8 in shift, 4 route rounds (25, 0, 0, 0 router violations), sign-off's routing check 9 misses after round 2, 2 after round 3, none after round 4; SIGNOFF PASS, 28 passed, 6 not applicable (--record); clock report passes (insertion 344.4/355.5/360.3 ps at SS, skew 58.7, crossing 34.4, sink slew 52.0 ps at TT); views within 5 ps everywhere; SLVT 9.7%, floorplan, phase, scan shift, four-state pass; IR 2.54%; power 65.6 mW"
release_4,clean-checkout make signoff with the release bars (release 1.0); whole sign-off and own checks,90286,12287,+2.5,,+3.3,0,0,"fresh clone of commit 1405b5c with an empty build folder, make signoff FLOW_CORES=12 ECO_CORES=14 SIGNOFF_CORES=12 SIGNOFF_RUN_FLAGS=--release, 5 h 32 min, 32.5 GB peak; floorplan and placement databases identical to release_3's, tree, global route and detailed route databases to route_q's (flow checksums); detailed route 1 h 21 min, 0 violations; ECO 2 h 0 min with the sessions and route rounds of route_q (21 clock buffers, crossing 52.5 to 34.7 ps, 194 hold buffers, routing check misses after rounds 2 and 3, none after round 4); SIGNOFF PASS dpd with --release against route_q's record, 28 passed, not applicable: lock (no limits beside the clone; the lock check passed separately), frozen, antenna, rebuilt, levels, faults; every figure equal to route_q's; own checks all pass (clock report 344.4/355.5/360.3 ps at SS, skew 58.7, crossing 34.4; views within 5 ps; SLVT 9.7%; floorplan, phase, scan shift, four-state); IR 2.54%; power 65.6 mW"
integration_trial,trial top level around release_4's views: placed and routed top; flat / model / alone timing,,,,,+3.3,,,"make integration-trial on build/flow-eco/views, 4 threads, 45 min 35 s, 6.6 GB peak; top die 246.618 x 214.650 um, 234 neighbour port registers, top tree balanced at SS to the block pin plus the published port-register arrival (residual -4.9 ps clk_smp, -0.4 ps pclk; neighbours 37 to 39 ps early at FF); block alone within 0.02 ps of release_4's sign-off figures; inside the block flat equals alone in func and shift at SS/TT/FF (hold +16.8/+9.2/+3.3 func, +18.5/+12.3/+3.3 shift; 300 worst endpoints, none lower flat); CRPR off -40.2 ps, SS and FF in one session -103.1 ps; models read output hold up to 8.9 ps high at SS, 4.1 ps at FF (clock pin slew 25 ps in the models, 12 ps from the top tree); no DRC, LVS or drop analysis of the top"
route_test,ECO route rounds with eco/margin_route.tcl on release_4's first-round input; sign-off routing check,,,,,,,0,"round 1 550 nets, 25 router violations, 1 h 31 min at 6 threads, 23.6 GB; round 2 131 nets, 0 violations, 15 min 28 s; signoff run --only routing on the filled database: PASS, 0 misses (release_4: 9 after the same round, then 2, then 0); held wiring now includes 157,955 to 159,136 wire patches; no timing, final report or GDS run"
release_5,clean-checkout make signoff of the mended sequencer RTL; whole sign-off and own checks,90464,12262,+4.3,,-11.9,0,0,"fresh clone of commit 8d56a5f (bench and documents fast-forwarded to 63988ba during the ECO stage, no flow input changed), make signoff FLOW_CORES=12 ECO_CORES=14 SIGNOFF_CORES=12 (--record), 2 h 51 min, 30.9 GB peak; placement 87,124 cells, clk_smp -10.7 clk_half +38.9 clk_qtr +339.6 ps at SS; tree step setup +0.1 ps; global route no overflow; detailed route 38 min 25 s, 0 violations; ECO 49 min: 14 clock delay buffers (crossing 52.6 to 35.5 ps), 87 hold buffers at FF, 3 and 20 in shift, route rounds 1 (342 nets, 15 router violations), 2 (0; routing check 8 misses), 3 (0; routing check passes); SIGNOFF FAIL, 26 passed, failed slack (hold -11.9 ps at FF, -1.0 ps at TT on u_datapath_b.u_tap0 SI pins) and clocks (slew 88.7 ps at TT on 12 pins of clknet_leaf_45_clk_smp_regs, routed again by the ECO stage; 33.8 ps on the route before it); setup +4.3 ps at SS; own checks all pass (clock report 330.4/329.7/350.6 ps at SS, skew 57.1, crossing 38.5/35.1/32.8 ps; views within 2.8 ps of flat timing; SLVT 9.1%; floorplan, phase, scan shift, four-state); IR 2.53%; power 65.5 mW"
eco_leaf,ECO stage with a clock slew session on release_5 (stopped),,,,,,,29970,"make signoff at commit 209adbf in release_5's clone, flow stages unchanged; ECO stage as release_5 through route round 3 (routing check passes); the TT session (own OpenRCX extraction, equal to sign-off's 88.7 ps) split clknet_leaf_45_clk_smp_regs onto a second BUFx12; route round 4 (103 nets) 0 router violations, then sign-off's routing check 29,970 misses (22,343 minimum area M2-M5, 7,608 corner spacing M2-M6) on held nets; round 5 released 21,902 nets and the run was stopped; session reverted in 7317b9d"
eco_leaf_2,ECO stage with the leaf split on sign-off's parasitics on release_5's routed database; whole sign-off and own checks,90465,12263,+4.3,,+2.3,0,0,"make signoff FLOW_CORES=12 ECO_CORES=14 SIGNOFF_CORES=12 (--record) at commit d87eb86 in release_5's clone, flow stages unchanged by their content stamps; 1 h 53 min; ECO 1 h 16 min: sessions and route rounds 1 to 3 as release_5, sign-off's parasitics check on round 3's filled database (191 s), TT session split clknet_leaf_45_clk_smp_regs (12 of 31 loads onto a second BUFx12), round 4 (103 nets) 0 router violations, routing check passes; SIGNOFF PASS dpd, 28 passed, not applicable: frozen, antenna, rebuilt, levels, faults, record; lock compared and passed; clock pin slew 52.0 ps at TT; hold +2.3 ps at FF (func and shift), +9.9 TT, +22.3 SS; setup +4.3 ps at SS; own checks all pass (clock report 330.4/329.7/350.6 ps at SS, skew 57.1, crossing 38.5/35.1/32.8 ps; views within 2.8 ps; SLVT 9.1%); IR 2.53%; power 65.5 mW; record runs/signoff.csv written"
integration_trial_2,trial top level around eco_leaf_2's views: placed and routed top; flat / model / alone timing,,,,,+2.3,,,"make integration-trial INTEGRATION_CORES=4 with integration/published_arrival_eco_leaf_2.tsv and integration/signoff_eco_leaf_2.tsv in eco_leaf_2's clone at d87eb86, 26 min 12 s, 6.5 GB peak, beside a 12-thread detailed route; neighbours balanced at SS (residual -2.4 ps clk_smp, +0.4 ps pclk; 32 to 39 ps early at FF); block alone within 0.02 ps of sign-off except func FF setup (+151.13 against +150.81); inside the block flat equals alone in func and shift at SS/TT/FF (hold +22.3/+9.9/+2.3 func, +25.3/+14.6/+2.3 shift; 300 worst endpoints, none lower flat); models read output hold up to 12.9 ps high at SS (dac -8.2 flat, +4.7 model) and 7.8 ps at FF; CRPR off -38.9 ps, two corners in one session -109.8 ps; self-test not rerun; no DRC, LVS or drop analysis of the top"
release_6,clean-checkout make signoff with the release bars (release 1.1); whole sign-off and own checks,90465,12263,+4.3,,+2.3,0,0,"fresh clone of commit d87eb86 beside the limits with an empty build folder under /var/cache (fast-forwarded to da844dd and then a7a1472 during the run; no flow, ECO or sign-off input changed), make signoff FLOW_CORES=12 ECO_CORES=14 SIGNOFF_CORES=12 SIGNOFF_RUN_FLAGS=--release, 3 h 53 min, 33.0 GB peak; placement, tree, global route, detailed route and final databases identical to release_5's; ECO stage 1 h 12 min, final database and DEF identical to eco_leaf_2's (GDS geometry identical by KLayout's comparison); SIGNOFF PASS dpd with --release against eco_leaf_2's record, 29 passed (lock and record among them), not applicable: frozen, antenna, rebuilt, levels, faults; every figure equal to eco_leaf_2's; own checks all pass"
