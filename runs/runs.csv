# runs of both levels; figures at SS (0.63 V, 100 C, 5% derate) after the stage reached
run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,record
lane_place_1,rse_lane,detailed placement,-27.9,-75.8,-8.4 (ideal clocks),n/a,not routed,core 332.7 x 67.0 (7360 cell + 4445 macro at start),02020c4 RTL with 16 chains,lane_place.rst
lane_place_2,rse_lane,detailed placement,-48.3,-201.8,not repaired,0 (trial global route),not routed,core 332.7 x 67.0,1c165b3,lane_place.rst
lane_place_3,rse_lane,detailed placement,0.8,0.0,-9.8 (ideal clocks),n/a,not routed,core 332.7 x 67.0,4b9cfe6,lane_place.rst
lane_cts_1,rse_lane,clock tree,-0.9,n/a,9.5,n/a,not routed,core 332.7 x 67.0,0a2c31b,lane_route.rst
lane_grt_1,rse_lane,global route,-7.8,-28.0,-4.8 (one scan input),0,not routed,core 332.7 x 67.0,0a2c31b,lane_route.rst
lane_route_1,rse_lane,detailed route and GDS,-23.6 (sign-off SS),-157.8 (32 endpoints),-5.5 (sign-off FF),0,0 (router and deck),cells 8842 um2 in core 22281 um2,c805989,lane_route.rst
lane_signoff_1,rse_lane,full sign-off,-23.6,-157.8,-5.5 (FF),0,0,cells 8842 um2 in core 22281 um2,c805989 layout,lane_route.rst
lane_signoff_2,rse_lane,full sign-off,-23.6,-157.8,-5.5 (FF),0,0,cells 8842 um2 in core 22281 um2,c805989 layout and 81f4fa6 models,lane_route.rst
lane_signoff_3,rse_lane,full sign-off (SIGNOFF OPEN),-23.6,-157.8,-5.5 (FF),0,0,cells 8842 um2 in core 22281 um2,c805989 layout and ad71310 pending list,lane_route.rst
lane_eco_1,rse_lane,ECO and full reroute,-207.9 (sign-off SS),-7802 (72 endpoints),-2.6 (sign-off FF),0,0 (router),core 332.7 x 67.0,d6a64b3,lane_route.rst
top_place_1,rse_top,detailed placement,0.0,0.0,4.3 (ideal clocks),n/a,not routed,block 391.5 x 313.2,1c165b3,top_place.rst
top_place_2,rse_top,detailed placement,35.5,0.0,3.3 (ideal clocks),1 (trial global route),not routed,block 391.5 x 313.2,1c165b3,top_place.rst
bench_1,rse_top,RTL bench,n/a,n/a,n/a,n/a,n/a,n/a,1c165b3,bench.rst
top_cts_1,rse_top,clock tree (views of the placed lane),-9616.1 at repair start,n/a,not reached,n/a,not routed,block 391.5 x 313.2,cd538e5 and uncommitted flow,top_route.rst
top_cts_2,rse_top,clock tree (trial-tree views),-194.6 when ended,n/a,not reached,n/a,not routed,block 391.5 x 313.2,cd538e5 and uncommitted flow,top_route.rst
top_cts_3,rse_top,clock tree (trial-tree views),-373.8,n/a,-203.5 (RSZ-0060 at 7156 buffers),n/a,not routed,block 391.5 x 313.2,cd538e5 and uncommitted flow,top_route.rst
top_cts_4,rse_top,clock tree (trial-tree views),-373.8,n/a,-123.1 (RSZ-0060 at 7182 buffers),n/a,not routed,block 391.5 x 313.2,cd538e5 and uncommitted flow,top_route.rst
top_cts_5,rse_top,clock tree (trial-tree views),-373.8,-1395.4,9.9 (FF),n/a,not routed,block 391.5 x 313.2,cd538e5 and uncommitted flow,top_route.rst
top_grt_1,rse_top,global route (trial-tree views),-72.2,-137.6,10.0 (FF),0,not routed,block 391.5 x 313.2,cd538e5 and uncommitted flow,top_route.rst
top_route_1,rse_top,detailed route (trial-tree views),not timed,not timed,not timed,0 (global route),0,block 391.5 x 313.2,cd538e5 and uncommitted flow,top_route.rst
top_place_3,rse_top,detailed placement (routed lane views),10.9 (after repair),0.0,not repaired,n/a,not routed,block 391.5 x 313.2,d6a64b3,top_route.rst
top_cts_6,rse_top,clock tree (routed lane views),-271.1 (shift path in the flow's view),n/a,-43.8,n/a,not routed,block 391.5 x 313.2,d6a64b3,top_route.rst
top_grt_2,rse_top,global route (routed lane views),-31.6 (scan_enable 0),n/a,-53.5 (scan_enable 0),0,not routed,block 391.5 x 313.2,d6a64b3,top_route.rst
lane_place_4,rse_lane,detailed placement (second pass),7.3 (after repair),0.0,-9.7 (ideal clocks),n/a,not routed,core 332.7 x 67.0 (52351 cells),5f07e9a,lane_route.rst
lane_cts_2,rse_lane,clock tree (second pass),0.1 (after repair),0.0,10.0 (803 hold buffers),n/a,not routed,core 332.7 x 67.0,5f07e9a,lane_route.rst
lane_grt_2,rse_lane,global route (second pass),18.0 (after repair),0.0,5.9 (RSZ-0064),0,not routed,core 332.7 x 67.0,5f07e9a,lane_route.rst
lane_route_2,rse_lane,detailed route and GDS (second pass),-63.6 (sign-off),-7266,-12.4 (FF),0 (global route),0,cell 8934.9 (57578 cells),5f07e9a,lane_route.rst
lane_signoff_4,rse_lane,full sign-off (second pass),-63.6,-7266,-12.4,n/a,0,cell 8934.9,5f07e9a,lane_route.rst
lane_signoff_5,rse_lane,full sign-off recorded (second pass),-63.6,-7266,-12.4,n/a,0,cell 8934.9,29a2251,lane_route.rst
top_route_2,rse_top,detailed route and GDS (routed lane views),-54.7 (sign-off),-3158,-28.8 (FF),0 (global route),0,block 391.5 x 313.2,d6a64b3,top_route.rst
top_signoff_1,rse_top,full sign-off (second pass),-54.7,-3158,-131.3 (shift),n/a,0,block 391.5 x 313.2,3441d5a,top_route.rst
top_place_4,rse_top,detailed placement (third pass),n/a,n/a,n/a,n/a,not routed,block 391.5 x 313.2 (29017 cells),f6d77d5,top_route.rst
top_cts_7,rse_top,clock tree (third pass),n/a,n/a,n/a (1542 hold buffers),n/a,not routed,block 391.5 x 313.2,f6d77d5,top_route.rst
top_grt_3,rse_top,global route (third pass),-230.3 (flow view),-4722,-41.7 (FF),0,not routed,block 391.5 x 313.2,f6d77d5,top_route.rst
top_route_3,rse_top,detailed route and GDS (third pass),-68.9 (sign-off),-3641,-85.7 (shift),0 (global route),0,block 391.5 x 313.2,f6d77d5,top_route.rst
lane_eco_2,rse_lane,ECO on lane_route_1 with the wires kept,-7.9 (sign-off),-20.9,8.0 (FF),n/a,0,cell (first pass),619817c,lane_route.rst
top_signoff_2,rse_top,full sign-off recorded (third pass),-68.9,-3641,-85.7 (shift),n/a,0,block 391.5 x 313.2,29a2251,top_route.rst
lane_place_5,rse_lane,detailed placement (closure pass),-1.4 (flow view),-1.4,not repaired,n/a,not routed,core 332.7 x 67.0 (51680 cells),16ef519,closure.rst
lane_cts_3,rse_lane,clock tree (closure pass),-5.5 (func view),n/a,9.9 (4 hold buffers),n/a,not routed,core 332.7 x 67.0,16ef519,closure.rst
lane_grt_3,rse_lane,global route (closure pass),-5.5 (flow view),n/a,n/a (3 hold buffers),0,not routed,core 332.7 x 67.0,16ef519,closure.rst
lane_route_3,rse_lane,detailed route and GDS (closure pass),-34.8 (sign-off),n/a,-11.6 (FF),0 (global route),0,core 332.7 x 67.0,16ef519,closure.rst
lane_eco_3,rse_lane,ECO on lane_route_3 with the wires kept,2.1 (sign-off),0,-0.8 (FF),n/a,0,core 332.7 x 67.0,16ef519,closure.rst
top_cts_8,rse_top,clock tree (closure pass),-17.8 (flow view),-447.6,-126.8 (FF; 32 hold buffers),n/a,not routed,block 391.5 x 313.2,16ef519,closure.rst
top_grt_4,rse_top,global route (closure pass),-9.2 (flow view),-13.7,-124.6 (FF; AXI corner mix),0,not routed,block 391.5 x 313.2,16ef519,closure.rst
top_route_4,rse_top,detailed route and GDS (closure pass),-105.9 (sign-off),n/a,-186.2 (shift),0 (global route),0,block 391.5 x 313.2,16ef519,closure.rst
lane_eco_4,rse_lane,ECO with hand-mended hold cells (variant eco2),0.02 (sign-off),0,0.8 (FF),n/a,0 (router),core 332.7 x 67.0,4c2114f,closure.rst
lane_signoff_7,rse_lane,full sign-off recorded (closure pass after the hand-mended ECO),0.02 (sign-off),0,0.8 (FF),n/a,0,core 332.7 x 67.0,f4c8562,closure.rst
top_cts_9,rse_top,clock tree (a tree a region; pass5),-51.9 (flow view),-2444.9,7.2 (FF; 5 hold buffers),n/a,not routed,block 391.5 x 313.2,72d6fc6,closure.rst
top_grt_5,rse_top,global route (a tree a region; pass5),-0.1 (flow view),-0.1,-16.5 (FF; 208 hold buffers),0,not routed,block 391.5 x 313.2,72d6fc6,closure.rst
top_cts_10,rse_top,clock tree (channels' first 30 um in the west tree; pass6),-51.2 (flow view),-3504.3,9.5 (FF; 1657 hold buffers),n/a,not routed,block 391.5 x 313.2,ddc9064,closure.rst
top_grt_6,rse_top,global route (channels' first 30 um in the west tree; pass6),-13.3 (flow view),-13.3,10.0 (FF; 78 hold buffers),0,not routed,block 391.5 x 313.2,ddc9064,closure.rst
lane_route_4,rse_lane,detailed route and GDS (closure pass rebuilt from an empty build folder),n/a (judged after the ECO),n/a,n/a,0 (global route),0,core 332.7 x 67.0 (51680 cells placed),0d9e950,closure.rst
lane_eco_5,rse_lane,ECO on lane_route_4 (485 cells; 42 delay cells by hand; as lane_eco_4),0.02 (sign-off),0,0.8 (FF),n/a,0 (router),core 332.7 x 67.0,0d9e950,closure.rst
lane_route_5,rse_lane,trial pass4: tree with a buffer distance of 30 um (port skew 52.7 ps TT and 57.3 ps FF; not taken),5.1 (ECO estimate),n/a,5.5 (ECO estimate),0,0,core 332.7 x 67.0,0d9e950 with CTS_ARGS changed,closure.rst
lane_signoff_8,rse_lane,full sign-off recorded (rebuilt lane; SIGNOFF FAIL: rtl random comparison; clocks open),0.02 (sign-off),0,0.8 (FF),n/a,0,core 332.7 x 67.0,0d9e950,closure.rst
lane_signoff_9,rse_lane,full sign-off recorded (rebuilt lane; SIGNOFF OPEN: clocks),0.02 (sign-off),0,0.8 (FF),n/a,0,core 332.7 x 67.0,0d9e950 (pending rows of 9a5ea6a),closure.rst
top_route_5,rse_top,detailed route and GDS (pass6 flow rebuilt from an empty build folder),-100.8 (ECO's extraction),-51959.7,-15.8 (FF),0 (global route),1 (M6 short at u_lane0),block 391.5 x 313.2,0d9e950,closure.rst
top_eco_1,rse_top,ECO on top_route_5 in three sessions with every signal net routed again,-23.9 (ECO estimate),-166.8,3.7 (FF),n/a,0 (router),block 391.5 x 313.2,0d9e950,closure.rst
top_signoff_4,rse_top,full sign-off recorded (top after its ECO; SIGNOFF FAIL: grid and levels; open: ir slack clocks electrical),-37.5 (sign-off),-222,-1.3 (shift FF),n/a,0,block 391.5 x 313.2,9a5ea6a,closure.rst
lane_bench_10,rse_lane,"bench, mutants, coverage and gate simulation with the new memory-test and BF16 checks (signoff --only; all pass: mutants 29 of 30 and 19 of 20)",n/a,n/a,n/a,n/a,n/a,core 332.7 x 67.0,17294d2,bench.rst
top_route_6,rse_top,detailed route and GDS on the lane views with the derates' share and pin slew limits,-123.2 (ECO's extraction),-38294.5,-19.6 (FF),0 (global route),0,block 391.5 x 313.2,09e4b69,closure.rst
top_eco_2,rse_top,"ECO on top_route_6 (function session of 8936303, shift and check of 68c3398) with every signal net routed again",-60.2 (ECO estimate),-825.4,0.7 (FF),n/a,34 (route stopped after 17 iterations: M4 to M6 shorts at the west edge of lanes 1 and 2),block 391.5 x 313.2,68c3398,closure.rst
top_ir_base6,rse_top,"sign-off ir alone on top_route_6 (signoff --only ir, -D variant=base): each lane drawn at one node, VDD 4.48% and VSS 6.28%",n/a,n/a,n/a,n/a,n/a,block 391.5 x 313.2,68c3398,closure.rst
flat_base6,rse_top,"flat timing of top_route_6 with the rebuilt lane (scripts/flat_timing.py): setup -217.1 ps (scan_in[20]), hold -22.0 ps at FF (ring_in0_data[198])",-217.1 (flat),-39935.2,-22.0 (FF),n/a,n/a,block 391.5 x 313.2,68c3398,closure.rst
lane_mutants_m20,rse_lane,"bench and mutants with the BF16 shift cases in a pass of their own (signoff --only; all pass: bench 15 of 15, mutants 29 of 30 and 19 of 20)",n/a,n/a,n/a,n/a,n/a,n/a,72a95b0,bench.rst
top_mutants_m20,rse_top,"mutants with the BF16 shift cases in a pass of their own (signoff --only mutants; pass: 29 of 30 and 17 of 20, mutant 20 caught by vectors)",n/a,n/a,n/a,n/a,n/a,n/a,72a95b0,bench.rst
top_eco_3,rse_top,"ECO on top_route_6 with delay cells half way between driver and lane pin and new cells 2 um clear of the lanes' west edges (591 delay cells, a mean 22.4 um from the edges)",-60.2 (ECO estimate),-1194.7,0.7 (FF),n/a,24 (route stopped after 9 iterations: shorts with the lanes' M4 to M6 obstruction at lanes 1 and 2),block 391.5 x 313.2,0381d18,closure.rst
top_eco_4,rse_top,"check session of top_eco_3 with every signal net routed globally again, then detailed route and GDS (variant eco1)",-106.1 (ECO estimate on global routes),-7866.7,-12.1 (FF),0 (global route),0 (router; 6 iterations in 34 min),block 391.5 x 313.2,fce4912,closure.rst
top_signoff_5,rse_top,"full sign-off recorded (top_eco_4; SIGNOFF FAIL: grid, only for its pending row; open: ir slack clocks electrical levels)",-39.2 (sign-off),-173.3,-13.1 (FF),n/a,0,block 391.5 x 313.2,fce4912,closure.rst
top_eco_5,rse_top,"second ECO round on top_eco_4 (variant eco): function and shift sessions on its extraction (270 cells changed, 107 delay cells by hand; 4 hold buffers in shift), only the changed nets routed again",-14.2 (ECO estimate),-81.8,-1.3 (FF),n/a,0 (router; 4 iterations in 33 min),block 391.5 x 313.2,60abbd9,closure.rst
top_signoff_6,rse_top,"full sign-off recorded (top_eco_5; SIGNOFF OPEN: ir slack clocks electrical levels; 24 passed)",-85.0 (sign-off),-284.3,0.7 (shift FF),n/a,0,block 391.5 x 313.2,243c17f,closure.rst
top_eco_6,rse_top,"first ECO round again with repeaters on output port nets over 80 um (61 on 38 nets), driver swaps to a slower threshold voltage for hold (67) and the function mode's setup room handed to the shift session (variant eco1; 590 delay cells by hand, 37 hold endpoints left, 7 shift hold buffers)",-65.5 (ECO estimate on global routes),-7695.0,-12.1 (FF),0 (global route),0 (router; 6 iterations in 46 min),block 391.5 x 313.2,4963ccc,closure.rst
top_eco_7,rse_top,"second ECO round on top_eco_6 (variant eco; 277 cells changed, 101 delay cells and 24 driver swaps by hand, 4 port repeaters; the shift session found no hold miss and changed nothing)",-11.2 (ECO estimate),-19.5,1.2 (FF),n/a,0 (router; 6 iterations in 35 min),block 391.5 x 313.2,4963ccc,closure.rst
top_signoff_7,rse_top,"full sign-off recorded (top_eco_7; SIGNOFF OPEN: ir slack clocks levels; 25 passed, electrical passes)",-19.4 (sign-off),-57.0,0.8 (shift FF),n/a,0,block 391.5 x 313.2,4963ccc (pending rows without electrical),closure.rst
flat_eco7,rse_top,"flat timing of top_eco_7 with lane_eco_5 (make check-flat-timing): setup -31.2 ps (tracker request; ring_in1_data[144] -30.2 ps behind an ECO delay cell), hold -2.6 ps at FF (ring_in0_data[204])",-31.2 (flat),-446.0,-2.6 (FF),n/a,n/a,block 391.5 x 313.2,4963ccc,closure.rst
top_eco_8,rse_top,"edit round on top_eco_7 (variant eco3e, flow/rse_top/eco_edits.tcl): one BUFx12 stage ahead of the north channel's clock root, 5 clock sinks moved to nearer leaves, 3 loads moved ahead of wide buffers; 15 nets routed again",-19.4 (edit session before its edits),n/a,n/a,n/a,0 (router; 36 min),block 391.5 x 313.2,ea12ba7,closure.rst
top_eco_9,rse_top,"third ECO round on top_eco_8 (variant eco3; 19 delay cells, 7 driver swaps, 20 cells resized; the shift session found no hold miss)",18.3 (ECO estimate; -31.3 before its repairs),0.0,0.8 (FF),n/a,0 (router; 35 min),block 391.5 x 313.2,ea12ba7,closure.rst
top_signoff_8,rse_top,"full sign-off recorded (top_eco_9; SIGNOFF FAIL: slack failed, ir and levels open; 26 passed, clocks pass: port skew 40.2 ps, clock slew 41.7 ps)",-12.1 (sign-off),-96.7,1.4 (shift FF),n/a,0,block 391.5 x 313.2,ea12ba7 (no top slack or clocks row),closure.rst
top_eco_10,rse_top,"fourth ECO round on top_eco_9 (variant eco4, the signed-off layout; 9 buffers, 4 hold buffers, 33 cells resized; the shift session found no hold miss)",17.2 (ECO estimate; -12.1 before its repairs),0.0,0.6 (FF),n/a,0 (router; 44 min),block 391.5 x 313.2,53890a9,closure.rst
top_signoff_9,rse_top,"full sign-off recorded (top_eco_10; SIGNOFF OPEN: ir levels; 27 passed, slack and clocks pass)",11.1 (sign-off; output scan_out[14]),0.0,1.65 (shift FF),n/a,0,block 391.5 x 313.2,53890a9,closure.rst
flat_eco10,rse_top,"flat timing of top_eco_10 with lane_eco_5 (make check-flat-timing): setup -31.3 ps (fill2_data[121] behind the top's BUFx2 input buffer), hold -1.9 ps at FF (ring_in0_data[204])",-31.3 (flat),-137.8,-1.9 (FF),n/a,n/a,block 391.5 x 313.2,53890a9,closure.rst
lane_route_5,rse_lane,"tree step on lane_route_4's placement with the register tree's inner buffers on their loads' centroids (29 moved) and one delay stage ahead of an early port register, then global and detailed route and GDS",n/a (judged after the ECO),n/a,n/a,0 (global route),0,core 332.7 x 67.0,217b197,closure.rst
lane_eco_6,rse_lane,"first ECO round on lane_route_5, every signal net of a cell in the repairs' squares routed again (606 cells; 9574 wires removed)",13.3 (ECO estimate; -44.1 before its repairs),n/a,6.1 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,4f618cb,closure.rst
lane_signoff_10,rse_lane,"full sign-off of lane_eco_6, not recorded (SIGNOFF FAIL: slack -7.6 ps on two input paths; clocks open: one clock pin at 60.62 ps of slew at TT; port skew 42.3/42.1/43.7 ps passes)",-7.6 (sign-off),-12.7,n/a,n/a,0,core 332.7 x 67.0,4f618cb,closure.rst
lane_eco_7,rse_lane,"second ECO round on lane_eco_6's routed layout and extraction (variant eco2; 132 cells; 2728 wires removed)",12.5 (ECO estimate; -8.1 before its repairs),n/a,6.2 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,b39b87d,closure.rst
lane_timing_11,rse_lane,"signoff --only timing,routing on lane_eco_7 (slack, electrical and routing pass; clocks open: one clock pin at 60.55 ps of slew at TT; port skew 42.2/42.3/43.9 ps passes)",passes (sign-off),0,passes,n/a,0,core 332.7 x 67.0,b39b87d,closure.rst
lane_eco_8,rse_lane,"second ECO round again with the register on an inner tree net moved to a leaf (variant eco2; 132 cells; 2728 wires removed and the two clock nets)",12.5 (ECO estimate; -8.1 before its repairs),n/a,6.2 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,b5ff178,closure.rst
lane_timing_12,rse_lane,"signoff --only timing,routing on lane_eco_8 (clocks pass in full: port skew 42.3/42.2/43.9 ps, clock slew 46.99 ps at TT; read FAIL on its stale pending row; electrical fails: 20 load pins of one repeater net at 0.35 ns of slew at FF)",1.6 (sign-off),0,4.4,n/a,0,core 332.7 x 67.0,b5ff178,closure.rst
lane_eco_9,rse_lane,"third ECO round on lane_eco_8's routed layout and extraction (variant eco3; slow load pins split behind a BUFx12: one net; 40 cells; 975 wires removed)",20.2 (ECO estimate; 0.4 before its repairs),n/a,7.2 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,86faa86,closure.rst
lane_timing_13,rse_lane,"signoff --only timing,routing on lane_eco_9 (slack, electrical, routing, sdc, constrained and exceptions pass; clocks pass in full: port skew 42.5/42.0/43.7 ps, clock slew 46.99 ps at TT; read FAIL on clocks only for its stale pending row rse_lane:clocks, since removed)",20.2 (sign-off),0,9.2,n/a,0,core 332.7 x 67.0,86faa86,closure.rst
lane_signoff_15,rse_lane,"full sign-off of lane_eco_9 with --record, 56 min on 6 cores: SIGNOFF PASS, 28 checks passed (port skew 42.5/42.0/43.7 ps, clock slew 46.99 ps at TT, power 59.11 mW)",20.2 (sign-off),0,9.2,n/a,0 (router and deck),core 332.7 x 67.0,86faa86,closure.rst
top_route_7,rse_top,"detailed route and GDS from synthesis on the lane of lane_signoff_15 and its views over the pins' transitions (tree step: top registers 482.5 ps, lanes 491.2 ps at SS; global route -17.1 ps at SS, -2.6 ps at FF)",-114.1 (ECO's extraction),-68843.1,-29.9 (FF),0 (global route),0,block 391.5 x 313.2,a983ce4,closure.rst
top_eco_11,rse_top,"first ECO round on top_route_7's routed layout and extraction (variant eco1; 1036 delay cells in its function session; every signal net routed again)",-193.5 (ECO estimate after its global route; -114.1 extracted before its repairs),-68843.1 (before its repairs),-15.0 (ECO estimate),0 (global route),0 (router),block 391.5 x 313.2,a983ce4,closure.rst
top_eco_12,rse_top,"second ECO round on top_eco_11's routed layout and extraction (variant eco; setup repair stopped on scan_out[26])",-88.6 (ECO estimate; -88.9 extracted before its repairs),-325.8,7.0 (ECO estimate),0 (global route),0 (router),block 391.5 x 313.2,a983ce4,closure.rst
top_slack_11,rse_top,"signoff --only slack,clocks on top_eco_12 (clocks pass; slack fails: scan_out[26] -82.0 ps output setup at SS and ring_in1_data[138] -51.5 ps into lane 1; 26 and 4 endpoints; hold +1.0 ps)",-82.0 (sign-off),-655.0,1.0,n/a,n/a,block 391.5 x 313.2,a983ce4,closure.rst
top_signoff_10,rse_top,"full sign-off recorded of top_eco_12 (-D variant=eco; 77 min on 6 cores): SIGNOFF FAIL, 24 passed (levels, clocks, equiv, rtl, bench, mutants, coverage, gatesim, routing pass); failed slack (as top_slack_11), electrical (3 pins at up to 0.34 ns of slew at SS), drc and lvs (the top's GDS held the lane's first ECO round, not eco3); ir open (tool: row)",-82.0 (sign-off),-655.0,1.0,n/a,0 (router),block 391.5 x 313.2,a983ce4,closure.rst
top_eco_13,rse_top,"edit round with delay cells beside lane inputs and lane scan outputs along the margins (variant eco3e, 09644f2): 534 delay cells moved 1 um clear of the lanes' edges; stopped in its detailed route's first pass, since cells within 2 um of the lanes' pins had stalled top_eco_2",n/a,n/a,n/a,0 (global route),not finished,block 391.5 x 313.2,09644f2,closure.rst
top_eco_14,rse_top,"edit round again with the delay cells 3 um clear (b7f74a7; 1324 nets routed again): its detailed route stopped in the third pass with DRT-1231 (no access point on u_tracker.entry_chunk[28][1]/D)",n/a,n/a,n/a,0 (global route),stopped (DRT-1231; 90 markers),block 391.5 x 313.2,b7f74a7,closure.rst
top_eco_15,rse_top,"edit round again with every signal net of a cell beside a new or moved cell routed again (3c57a07; 3910 nets): stopped again with DRT-1231 on the same pin",n/a,n/a,n/a,0 (global route),stopped (DRT-1231),block 391.5 x 313.2,3c57a07,closure.rst
top_eco_16,rse_top,"edit round again with every signal wire removed and all nets routed globally again (eb4267a): 534 delay cells moved, 34 scan output chains laid along the margins with 124 new repeaters",-67.0 (next round's extraction before its repairs; -88.9 on top_eco_12's),-616.6,0.0 (FF),0 (global route),0 (router),block 391.5 x 313.2,eb4267a,closure.rst
flat_eco2,rse_top,"make check-flat-timing on top_eco_12 with the netlists and parasitics of top_signoff_10 and lane_signoff_15 (45 of 46 pass; fails on setup at SS; agrees with sign-off through the views within 1.8 ps)",-83.8 (flat),-659.6,1.0 (FF),n/a,n/a,block 391.5 x 313.2,a983ce4,closure.rst
top_eco_17,rse_top,"third ECO round on top_eco_16's routed layout and extraction (variant eco3; GDS merged with the lane's eco3)",-38.0 (ECO estimate; -67.0 extracted before its repairs),-80.7,10.1 (ECO estimate),0 (global route),0 (router),block 391.5 x 313.2,eb4267a,closure.rst
top_signoff_11,rse_top,"full sign-off recorded of top_eco_17 (-D variant=eco3; 66 min on 8 cores): SIGNOFF FAIL, 26 passed (lvs, drc, levels, clocks pass); failed slack (scan_out[12] -32.0 ps output setup, pass_in[471] -12.4 ps) and electrical (4 pins at up to 0.3415 ns); ir open (tool: row)",-32.0 (sign-off),-89.7,1.8,n/a,0 (router and deck),block 391.5 x 313.2,eb4267a,closure.rst
top_eco_18,rse_top,"fourth ECO round on top_eco_17's routed layout and extraction (variant eco4, the layout make top-eco ends on)",-29.9 (ECO estimate; -29.9 extracted before its repairs),-68.9,10.0 (ECO estimate),0 (global route),0 (router),block 391.5 x 313.2,eb4267a,closure.rst
top_slack_12,rse_top,"signoff --only slack,electrical,clocks on top_eco_18 (electrical and clocks pass; slack fails on 4 of lane 0's scan outputs alone, scan_out[12] -32.7 ps); own checks on the same layout: layout 37/37, clock slew 12/12, scan 3/3, reset netlist 2/2",-32.7 (sign-off),-80.1,1.7,n/a,n/a,block 391.5 x 313.2,eb4267a,closure.rst
flat_eco4,rse_top,"make check-flat-timing on top_eco_18 with the netlists and parasitics of top_slack_12 and lane_signoff_15 (45 of 46 pass; fails on setup at SS; within 0.2 ps of sign-off through the views)",-32.9 (flat),-81.0,1.7 (FF),n/a,n/a,block 391.5 x 313.2,eb4267a,closure.rst
lane_route_6,rse_lane,"lane rebuilt from synthesis on the ring link mend (commit 2d1c16d) and the 500 ps scan output budget (f13cb8d); global route repair +0.015 ps, detailed route to 0 markers",0.015 (global route estimate),n/a,9.4 (global route estimate),0 (global route),0,core 332.7 x 67.0,f13cb8d,closure.rst
lane_eco_10,rse_lane,"first ECO round on lane_route_6; its detailed route stopped with DRT-1231 on u_ingress/g_entry[2].hdr_q[7]/SE (535 cells)",12.6 (ECO estimate; -49.4 before its repairs),n/a,5.7 (ECO estimate),n/a,stopped (DRT-1231),core 332.7 x 67.0,f13cb8d,closure.rst
lane_eco_11,rse_lane,"the three ECO rounds again with every signal wire removed and all nets routed globally again in each (variants eco, eco2, eco3; 535, 154 and 89 cells); each detailed route ended at 0 markers",21.0 (third round's estimate; -7.8 before its repairs),n/a,5.5 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,9057385,closure.rst
lane_checks_11,rse_lane,"own checks on lane_eco_11's eco3: scan 3/3 (17 chains of 659 or 660), layout 16/16, reset netlist 2/2, SLVT 2.09% of 56,844 cells; clock slew fails at TT (70.4 ps on 2 sinks against 60 ps); sign-off not run",n/a,n/a,n/a,n/a,n/a,core 332.7 x 67.0,9057385,closure.rst
lane_signoff_17,rse_lane,"full sign-off of lane_eco_11's eco3 with --record (43 min on 8 cores): SIGNOFF FAIL, 24 passed; failed electrical (47 pins over 0.32 ns at SS, worst 0.643 ns; one hold buffer at 26.3 fF), slack (scan_out[15] -12.8 ps, setup -10.0 ps), clocks (clock slew 70.4 ps at TT, port skew 48.0 ps at SS), rtl (random comparison, 561 differences, on a loaded machine)",-12.8 (sign-off),n/a,3.4,n/a,0 (router and deck),core 332.7 x 67.0,9057385,closure.rst
lane_eco_12,rse_lane,"fourth ECO round on eco3 with every untouched wire kept and the detailed route tried again in the same session on DRT-1231 (scripts before commit 2c03501): the third try kept 3240 markers through 64 iterations; superseded",20.1 (ECO estimate),n/a,6.3 (ECO estimate),n/a,3240 (router),core 332.7 x 67.0,ed5d11e,closure.rst
lane_eco_13,rse_lane,"the fourth round's repairs and register moves with every signal wire removed and all nets routed again (variant eco4f, ECO_KEEP_WIRES=0): detailed route to 0 markers",20.1 (ECO estimate),n/a,6.3 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,2c03501,closure.rst
lane_slack_13,rse_lane,"signoff --only slack,electrical,clocks on eco4f: clocks pass; slack fails (-3.1 ps setup, 1 endpoint); electrical fails (53 pins over 0.32 ns at SS, worst 0.531 ns)",-3.1 (sign-off),n/a,6.2,n/a,n/a,core 332.7 x 67.0,2c03501,closure.rst
lane_eco_14,rse_lane,"fourth ECO round (variant eco4, eco_round4.tcl): 16 far registers and 2 port registers moved to other leaves, 55 new or resized cells, 19,017 wires removed and 37,191 kept; detailed route to 0 markers on its third try (DRT-1231 twice, each answered by route_retry.tcl); 74 min",20.1 (ECO estimate; -10.0 before its repairs),n/a,6.3 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,2c03501,closure.rst
lane_signoff_18,rse_lane,"full sign-off of eco4 with --record (51 min on 8 cores): SIGNOFF FAIL, 27 passed; failed electrical only (13 pins over 0.32 ns at SS, worst 0.445 ns); port skew 40.8/31.3/31.1 ps, clock slew 42.8 ps at TT, IR 0.45% VDD and 0.49% VSS, power 59.15 mW",10.4 (sign-off),0,9.1,n/a,0 (router and deck),core 332.7 x 67.0,2c03501,closure.rst
lane_eco_15,rse_lane,"fifth ECO round (variant eco5): 1 port register moved, 94 nets changed, 13,656 wires removed and 42,599 kept; detailed route to 0 markers on its second try; 53 min",20.5 (ECO estimate),n/a,6.4 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,2c03501,closure.rst
lane_signoff_19,rse_lane,"full sign-off of eco5 with --record (59 min on 8 cores, beside the sixth round and a CI run): SIGNOFF FAIL, 27 passed; failed electrical only (7 pins over 0.32 ns at SS, worst 0.361 ns on a repeater input); port skew 40.6/30.9/29.8 ps, clock slew 43.1 ps at TT, IR 0.45% VDD and 0.49% VSS, power 59.15 mW, mutants 29 of 30 and 19 of 20, coverage 100%",9.1 (sign-off),0,8.8,n/a,0 (router and deck),core 332.7 x 67.0,2c03501,closure.rst
lane_checks_12,rse_lane,"own checks on eco5: SLVT 2.13% of 56,909 cells, layout 16/16, scan 3/3, clock slew 12/12 (43.1 ps at TT), reset netlist 2/2",n/a,n/a,n/a,n/a,n/a,core 332.7 x 67.0,2c03501,closure.rst
lane_eco_16,rse_lane,"sixth ECO round (variant eco6): 1 port register moved, 57 nets changed, 8,831 wires removed and 47,442 kept; detailed route to 0 markers on its second try; 42 min",20.3 (ECO estimate; 9.1 before its repairs),n/a,5.8 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,f29c94c,closure.rst
lane_signoff_20,rse_lane,"full sign-off of eco6 with --record (45 min on 8 cores, beside a CI run): SIGNOFF FAIL, 26 passed; failed electrical (7 pins over 0.32 ns at SS, worst 0.359 ns on a repeater input) and rtl (random comparison, 561 differences from cycle 0, as in lane_signoff_17); port skew 42.5/32.8/29.3 ps, clock slew 43.7 ps at TT, IR 0.45% VDD and 0.49% VSS, power 59.15 mW",19.6 (sign-off),0,9.4,n/a,0 (router and deck),core 332.7 x 67.0,f29c94c,closure.rst
lane_checks_13,rse_lane,"own checks on eco6: SLVT 2.13% of 56,918 cells, layout 16/16, scan 3/3, clock slew 12/12 (43.7 ps at TT), reset netlist 2/2",n/a,n/a,n/a,n/a,n/a,core 332.7 x 67.0,f29c94c,closure.rst
lane_rtl_3,rse_lane,"signoff --only rtl on eco6, on an idle machine: rtl passes 7 of 7 in 160 s (34,948 compare points, 6 on random cycles)",n/a,n/a,n/a,n/a,n/a,core 332.7 x 67.0,66872b4,closure.rst
lane_eco_17,rse_lane,"seventh ECO round, first run (variant eco7, commit a456e3e): 15 weak registers of long nets buffered at the driver, 131 nets changed, 7,805 wires removed and 48,477 kept; detailed route to 0 markers on its second try; 24 min; superseded by lane_eco_18",20.3 (ECO estimate; 19.6 before its repairs),n/a,5.3 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,a456e3e,closure.rst
lane_signoff_21,rse_lane,"full sign-off of lane_eco_17 with --record (42 min on 8 cores, beside the top's flow): SIGNOFF FAIL, 27 passed; failed electrical only: the sixth round's 7 pins pass, 46 load pins of two rerouted ingress select nets over 0.32 ns at SS (worst 0.586 ns)",20.3 (sign-off),0,8.25,n/a,0 (router and deck),core 332.7 x 67.0,a456e3e,closure.rst
lane_eco_18,rse_lane,"seventh ECO round again (variant eco7, commit 8d755ab): nets over 8 pins keep their wires beside the repairs (613 kept), 7,192 wires removed and 49,090 kept; detailed route to 0 markers on its sixth try (5 DRT-1231 answers); 54 min",20.3 (ECO estimate; 19.6 before its repairs),n/a,5.3 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,8d755ab,closure.rst
lane_signoff_22,rse_lane,"full sign-off of lane_eco_18 with --record (48 min on 8 cores, beside the eighth round and a CI run): SIGNOFF FAIL, 26 passed; failed electrical (46 load pins of two rerouted ingress select nets over 0.32 ns at SS, worst 0.557 ns; the sixth round's 7 pins pass) and rtl (random comparison, 561 differences from cycle 0, as in lane_signoff_20); clocks, IR, power 59.15 mW, mutants, coverage, gatesim, drc, lvs and routing pass",20.2 (sign-off),0,8.2,n/a,0 (router and deck),core 332.7 x 67.0,8d755ab,closure.rst
lane_eco_19,rse_lane,"eighth ECO round (variant eco8, commit c69962d, the round make lane-eco ends on): on the seventh's extraction (46 slew violations), repair_design inserted 2 buffers and left 22 in its estimate, the split found no violator in its report; 4 weak drivers buffered, 58 nets changed, 633 large-net wires kept beside the repairs, 7,256 wires removed and 49,042 kept; detailed route to 0 markers on its sixth and last try; 55 min",20.2 (ECO estimate; 20.2 before its repairs),n/a,5.8 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,c69962d,closure.rst
lane_slack_14,rse_lane,"signoff --only electrical,slack -D variant=eco8 (3 min on 6 cores): slack passes; electrical fails on 22 pins over 0.32 ns at SS, all loads of u_ingress/net12200 behind its BUFx24 (worst 0.454 ns); the other select net's 24 pins pass",20.1 (sign-off),0,8.2,n/a,n/a,core 332.7 x 67.0,c69962d,closure.rst
lane_checks_14,rse_lane,"own checks on eco8: SLVT 2.13% of 56,941 cells, layout 16/16, scan 3/3, clock slew 12/12 (43.4 ps at TT), reset netlist 2/2",n/a,n/a,n/a,n/a,n/a,core 332.7 x 67.0,e1dad67,closure.rst
lane_eco_20,rse_lane,"ninth ECO round (variant eco9, commit a733ea3, the round make lane-eco ends on): on the eighth's extraction (22 slew violations, all loads of u_ingress/net12200), the far-load split put its 22 loads over 160 ps behind two BUFx12 at their groups' centroids, both on free sites (0 cells moved by the legalizer); 7 nets changed, 204 large-net wires kept, 1,460 wires removed and 54,845 kept; detailed route to 0 markers; 26 min",20.1 (ECO estimate; 20.1 before its repairs),n/a,5.5 (ECO estimate),n/a,0 (router),core 332.7 x 67.0,a733ea3,closure.rst
lane_slack_15,rse_lane,"signoff --only electrical,slack on eco9 (4 min on 4 cores): electrical 13/13 and slack 36/36 pass",20.1 (sign-off),0,7.9,n/a,n/a,core 332.7 x 67.0,a733ea3,closure.rst
lane_signoff_23,rse_lane,"full sign-off of lane_eco_20 with --record (54 min on 6 cores, beside the top's flow): SIGNOFF PASS, 28 passed, no pending row; clock slew 43.5 ps at TT, port skew 42.1 ps at SS, IR 0.49% (VSS), power 59.15 mW, mutants 29/30 and 19/20, coverage 100% and 100%, rtl (random comparison included), drc, lvs and routing pass",20.1 (sign-off),0,7.9,n/a,0 (router and deck),core 332.7 x 67.0,a733ea3,closure.rst
lane_checks_15,rse_lane,"own checks on eco9: SLVT 2.13% of 56,943 cells, layout 16/16, scan 3/3, clock slew 12/12 (43.5 ps at TT), reset netlist 2/2",n/a,n/a,n/a,n/a,n/a,core 332.7 x 67.0,a733ea3,closure.rst
lane_rebuild_1,rse_lane,"make lane-eco from an empty build folder on a new machine (flow of commit 71aecb9): synthesis 48,397 cells, placement 51,558 (SLVT 1.24%), global route +0.015 ps, detailed route 0 markers, ECO rounds 1 to 4 with the earlier build's figures (fourth: before -10.0 ps, after +20.1 ps, 0 markers on its third try); base 55 min, rounds 38 to 70 min beside the top; fifth round running at the commit that records it",20.1 (fourth round's ECO estimate),n/a,6.3 (ECO estimate),0 (global route),0 (router),core 332.7 x 67.0,71aecb9,closure.rst
top_route_8,rse_top,"make top-final on views of lane_rebuild_1's base layout (commit 9b60cce), beside the lane's ECO: tree SS setup -48.7 ps, global route SS setup -3.7 ps (8 endpoints) and FF hold -2.6 ps (5), detailed route 0 markers in 46 min; placement 28,766 cells, SLVT 18.22%; 78 min from the lane's base layout",-123.6 (first ECO round's extraction),-67666.1,-26.4 (FF),0 (global route),0 (router),block 391.5 x 313.2,9b60cce,closure.rst
top_eco_19,rse_top,"first ECO round on top_route_8 (variant eco1, make top-eco-first, lane base views; every signal net routed again), 79 min",-53.7 (ECO estimate; -123.6 extracted before its repairs),-977.7,7.7 (ECO estimate),0 (global route),0 (router),block 391.5 x 313.2,a3d103b,closure.rst
top_eco_20,rse_top,"second ECO round on top_eco_19's routed layout and extraction (variant eco, lane base views; 143 delay cells by hand), 53 min",-37.6 (ECO estimate; -100.7 extracted before its repairs),-211.9,10.0 (ECO estimate),0 (global route),0 (router),block 391.5 x 313.2,a3d103b,closure.rst
