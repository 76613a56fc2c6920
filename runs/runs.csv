run,date,commit,stage reached,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,note
synth_first,2026-12-22,7a94710,synthesis,,,,,,16070,"119,936 cells, 13,449 flops; SS, no wires"
synth_timing,2026-12-22,6220581,synthesis,-355,-46.8,,,,16070,"make synth-timing: SS, no wires, ideal clocks"
place_trial,2026-12-22,6220581+,placement (legalized),-750.9,-460.4,not run,0.099 (placer),not run,18616,"core 270 x 180 um; no lane fences; SS, 5% derate, 27 ps uncertainty"
floorplan-210x140,2026-12-22,6220581,floorplan (global placement did not start),,,,,,16049,"core 210 x 140 um; cells fill 89.2% of the free core; GPL-0301 at 110%"
floorplan-candidates,2026-12-22,6220581,global placement and global route (no repair),-1388,,,823,,16049,"groups arrangement; staggered pairs 14307 and stacked columns 23434 overflow; unrepaired slack"
place-fence-divergence,2026-12-22,e67ec06+,global placement (diverged),,,,,,16070,"lane fences 77% with padding; GPL-0307 twice"
place-pins-beside-macros,2026-12-23,e67ec06+,placement (legalized),-873.5,-985.7,-12.2,32397,not run,17612,"no fences; pins beside macro groups; stale chains; scan_en unbuffered"
issue-two-cycle-a,2026-12-23,449ab02+,placement (legalized),-620.5,-688.2,-12.3,0.0995 (placer),not run,17886,"two-cycle issue, first RTL; no lane fences; lanes and queue as committed; own units -452.9 (sequencer) to +277.0; hold with ideal clocks"
queue-request-buffer,2026-12-23,449ab02+,placement (legalized),-388.4,-211.2,-12.2,0.100 (placer),not run,19040,"no fences; queue with spent slots, queue worst -283.4 (held_ahead); scan_en unbuffered; electrical repair only"
lane-stage,2026-12-23,449ab02+,placement of one lane alone (legalized),65.2,0,not run,,not run,5553,"nine lane stages; lane alone at 45% utilization, SS, 5% derate; cell area is one lane; before -240.6 ps with 702 failing endpoints"
issue-two-cycle-b,2026-12-23,449ab02+,placement (legalized),-543.8,-530.6,-12.5,0.0999 (placer),not run,17776,"two-cycle issue, second RTL; no lane fences; lanes and queue as committed; own units -325.6 (sequencer) to +305.8; hold with ideal clocks"
queue-request-buffer-base,2026-12-23,ea23984+,placement (legalized),-380.9,-191.9,-12.4,0.1000 (placer),not run,17282,"previous queue, lane and top with the other units of queue-request-buffer-b; queue worst -380.9 (held_match); queue spread over 182 um of core width; hold with ideal clocks"
queue-request-buffer-b,2026-12-23,ea23984+,placement (legalized),-406.3,-175.0,-12.2,0.0993 (placer),not run,17379,"lane copies for the queue, kept comparator and removal prefix trees, flag copies per third of the slots; queue worst -406.3 (held_match), -380.9 in queue-request-buffer-base; queue spread over 224 um of core width; hold with ideal clocks"
first-full-pass place,2026-12-23,770c851,placement (legalized; fences removed before legalization),-593.8,-1177.1,-12.2,,,18706,"120,807-cell netlist; wirelength-driven placement; SS setup, FF hold, placement parasitics"
first-full-pass cts,2026-12-23,770c851,clock tree and repair,-724.4,-1327.8,-178.2,,,20162,"SRAM branches 78 to 108 ps early at SS; register latencies 203 to 830 ps; 1,554 hold buffers"
first-full-pass global route,2026-12-23,770c851,global route (overflow allowed),-2133.5,-3324.9,-434.9,55175,not run,,"2.49 m routed; M4 27923 and M6 18716 overflow; global-route parasitics"
place-integrated,2026-12-23,dca863c,placement (legalized),-406.3,-175.0,-12.2,,not run,19758,"126,430 cells; fences shape global placement only; scan stitched after global placement; SS, 5% derate, 27 ps uncertainty"
floorplan-open-band dca863c,2026-12-23,86c5d02,global route (3 rip-up rounds),-406.3,-175.0,-12.2,64502,not run,19758,"timing at placement; placement of place-integrated routed globally without clock tree; overflow over the south group"
floorplan-open-band A,2026-12-23,86c5d02,global route (3 rip-up rounds),-201.8,-46.5,-12.2,18902,not run,19487,"timing at placement; groups flush with the edges, queue region on the east edge"
floorplan-open-band B,2026-12-23,86c5d02,global route (3 rip-up rounds),-207.0,-74.0,-12.2,65086,not run,20378,"timing at placement; A with an arbiter region in the strip"
floorplan-open-band C,2026-12-23,86c5d02,floorplan (failed),,,,,not run,,"D with hard blockages over the channels; GPL-0305 in the rough placement"
floorplan-open-band D,2026-12-23,86c5d02,global route (3 rip-up rounds),-171.0,-15.5,-12.2,24671,not run,19690,"timing at placement; A with lane fences on separate rows, 16 um west margin"
floorplan-open-band E,2026-12-23,86c5d02,global route (3 rip-up rounds),-227.9,-4.1,-12.2,20555,not run,19483,"timing at placement; D with an open band between the lane fences; worst endpoint reprice_res_ready"
floorplan-open-band F,2026-12-23,cafec79,floorplan (failed),,,,,not run,,"E with soft blockages over the whole channels; GPL-0305 in the queue group"
issue-third-round-a,2026-12-23,86c5d02+,placement (legalized),-313.2,-92.7,-11.9,,not run,17661,"select copies per 32-bit slice, early pool compare, drain choice split by outcome, sequencer request registered; own units -283.1 (arbiter copies) to +220.1 (banks); hold with ideal clocks"
issue-third-round-b,2026-12-23,86c5d02+,placement (legalized),-241.7,-58.7,-12.5,,not run,17678,"lowest free entry and entry banks registered; cancel pulse in the grant; own units -241.7 (sequencer) to +224.5; hold with ideal clocks"
issue-third-round-c,2026-12-23,86c5d02+,placement (legalized),-217.5,-29.6,-12.2,,not run,17676,"write row from the registered choice, starvation flag registered, issued pair from the grant's parts; rotator, arbiter and banks pass (worst +3.1), sequencer -176.6; hold with ideal clocks"
issue-third-round-d,2026-12-23,86c5d02+,placement (legalized),-203.9,-36.5,-12.2,,not run,17673,"run C's RTL with a local reset copy per sweep state; placement moved every unit: sequencer -168.1, arbiter -161.6, rotator -156.6; not kept; hold with ideal clocks"
clock-tree,2026-12-23,dca863c+,clock tree and repair,-323.3,-231.1,2.5,,not run,21620,"gated groups and leaves balanced by 502 delay buffers; clk skew 122.4 SS / 81.7 FF; port registers -28.7 to +78.6 SS; SRAM lead at FF 37.3 to 45.7; 10,723 hold buffers; placement parasitics"
issue-third-round on floorplan E,2026-12-23,cafec79+,placement (legalized),-97.4,-2.4,-12.2,,not run,,"issue RTL of run C with the open-band floorplan; worst reprice_req_valid -97.4, registers within 51 ps (queue)"
floorplan-open-band E 15 rounds,2026-12-23,cafec79,global route (15 rip-up rounds),,,,6153,not run,19483,"no clock tree; timing not read; M4 2160, M6 3406; 2.02 m"
floorplan-open-band A 15 rounds,2026-12-23,d51dc9a~,global route (15 rip-up rounds),,,,1544,not run,19487,"no clock tree; timing not read; 2.09 m"
floorplan-open-band G,2026-12-23,0a25000~,placement (legalized),-68.7,-4.8,-12.2,,not run,,"E with the compute reset synchronizer fixed in the band; RTL 96c9c12"
queue-third-round-base,2026-12-23,219883e,placement (legalized),-201.8,-46.5,-12.2,,not run,,"previous queue, lane and top; trial floorplan with a 34 um queue region on the east edge; queue worst -134.8 (entry.series), all failing queue paths from the first spent head flag; reprice_req_valid -116.5 and theo_valid -17.2 from the west reset force; hold with ideal clocks"
queue-third-round-a,2026-12-23,219883e+,placement (legalized),-240.5,-13.2,-12.4,,not run,,"removal prefixes off the spent flags, request data copy, east port reset synchronizer; queue worst -95.4 (held_ahead); reprice_req_valid +109.6, theo_valid +19.1, theo_value -14.8; hold with ideal clocks"
queue-third-round-b,2026-12-23,219883e+,placement (legalized),-289.6,-15.6,-12.0,,not run,,"two-step landing code; queue worst -53.9 (held_ahead), -52.3 (held_order), entries -18.4; worst of design in other units; hold with ideal clocks"
queue-third-round-c,2026-12-23,219883e+,floorplan (global placement did not start),,,,,,,"ahead flags without the insert gate; theo registers and port reset synchronizer in the queue region; GPL-0301 at 101.8% in the 34 um queue region (97.5% in queue-third-round-b)"
queue-third-round-d,2026-12-23,219883e+,floorplan (global placement did not start),,,,,,,"queue of queue-third-round-c, theo registers left in the lanes; GPL-0301 at 100.3% in the 34 um queue region; change withdrawn"
place-freeze,2026-12-23,5ef79f9,placement (legalized),-59.3,-1.5,-12.1,,not run,19575,"frozen RTL on the trial core 270 x 180; 128,527 cells at synthesis; every port met"
place-freeze frozen outline,2026-12-23,5ef79f9,placement (legalized),-67.5,-1.7,,,not run,19548,"core 279.504 x 186.300 um; utilization 47.9%; check_floorplan 0 failures"
place-freeze frozen outline global route,2026-12-23,5ef79f9,global route (15 rip-up rounds),,,,4,not run,19548,"no clock tree; timing not read; M5 2, M7 2; 1.68 m; eight threads"
place-freeze frozen outline clock tree,2026-12-23,0a25000,clock tree and repair,-118.7,-2.1,2.3,,not run,,"frozen RTL at the frozen outline; after the tree before repair -160.8 ps setup and -61.6 ps hold; seven SRAMs outside their window; clock report not run"
full-pass-frozen global route,2026-12-23,3478955,global route (15 rip-up rounds; overflow allowed),-504.5,-99.2,-250.8,31,not run,,"frozen RTL and outline, with the clock tree; 15 congested edges; 1.77 m; global-route estimate; eight threads"
full-pass-frozen route,2026-12-23,3478955,detailed route,,,,,0,,"nine iterations, 101 min on eight threads, 25 GB; 1.49 m of wire, 1.88 million vias"
full-pass-frozen final,2026-12-23,3478955,finish (fill; extracted),-632.0,-154.6,-270.0,,0,,"extracted at SS and FF by the flow; 335 nets renamed apart from their cells; clk skew 335.5 ps SS (clock report)"
full-pass-frozen trunk trial,2026-12-23,a2d8b2e,global route with repair (hold repair stopped),-216.7,-10.1,-184.1,8,not run,,"SRAM trunk repeaters every 70 um; repair_design 1,690 buffers on 740 nets and setup repair on the global route's estimate; hold repair stopped at iteration 3,560 (TNS -13.0 ns); FF SRAM leads after the tree 43.2 to 89.1 ps"
place-sequencer-fence base,2026-12-23,1661bc7,placement (legalized),-70.2,-2.2,-12.2,,not run,,"frozen RTL and outline; flow of 1661bc7; sequencer spread through the north channels (40 failing endpoints)"
place-sequencer-fence A,2026-12-23,bea5a13,placement (legalized),-29.3,-0.2,-12.4,,not run,19636,"sequencer fence in the west margin (2,432 um2 at 50%), lane 0 from 40 um; check_floorplan 0 failures, utilization 48.1%"
place-sequencer-fence B,2026-12-23,bea5a13,placement (legalized),-39.2,-1.1,-11.9,,not run,,"A with exclusive bank regions in the channels; pool and rotator pushed into the band; design area +917 um2; dropped"
route-clock-first probe,2026-12-24,1661bc7+,global route (15 rip-up rounds),-568.8,-124.4,-296.3,10,not run,,"placement of 1661bc7, tree of a2d8b2e; clock nets 1.61 times their half-perimeter routed with the signals, 1.34 routed alone; 2,641 hold misses at FF"
route-clock-first together,2026-12-24,bea5a13+,global route with repair,-362.3,-109.3,-214.4,0,not run,,"sequencer-fence placement; repair of slew, load and setup after a route of all nets together; detailed route stopped after its first iteration"
route-clock-first,2026-12-24,3f19b12,global route with repair,-388.9,-17.3,5.0,0,not run,,"clock nets routed first; 918 slew and load buffers, 720 hold buffers; worst the result input's clock gate in the north group's first channel"
place-result-input-east,2026-12-24,3f19b12+,clock tree and repair,-163.0,-8.9,3.8,,not run,,"result input register, its clock gate and the ready register in the queue's east region; placed -114.4 ps; not taken into the flow"
full-pass-clock-first route,2026-12-24,3f19b12,detailed route,,,,,1,,"30 iterations, 4,705 s on eight threads, 25.7 GB; one M2 spacing violation at bank 1's second macro; 1.47 m, 1.94 million vias"
full-pass-clock-first final,2026-12-24,3f19b12,finish (fill; extracted; sign-off in four groups),-393.8,-40.6,-34.5,0,0,21552,"sign-off: setup 700 of 36,499 endpoints at SS, hold 978 at FF, 489 slew pins at SS, port skew 50.4 ps; DRC and LVS pass, routing fails on one violation; IR 1.18%/1.33%; 129.0 mW"
full-pass-repair place,2026-12-24,7bc60bd,placement (legalized),-28.6,-0.1,-12.2,,not run,,"RTL 5453b60 (result input register without clock gate); setup repair on every failing endpoint"
full-pass-repair cts,2026-12-24,7bc60bd,clock tree and repair,-101.0,-0.1,0.1,,not run,,"was -237.8 ps, -4.3 ns; worst pool entry 6's clock gate enable"
full-pass-repair global route,2026-12-24,7bc60bd,global route with repair,-92.5,-0.7,0.9,0,not run,,"1,296 slew and load buffers, 815 hold buffers"
full-pass-repair route,2026-12-24,7bc60bd,detailed route,-125.3,-9.5,-22.7,,0,,"23 iterations to no violation, 6,712 s on eight threads, 28.2 GB; 1.50 m, 1.96 million vias"
eco-after-extraction,2026-12-24,77aca4a,ECO and finish (sign-off DRC),-96.8,-1.9,-22.7,0,30322,,"ECO saved after extract_parasitics, which dropped the router's patches (4 left of 284,253): 30,322 V1 enclosure and 4,301 M3 corner markers, 19 shapes missing from the GDS; fixed by applying the swaps in a second session"
eco-reroute guides kept,2026-12-24,7d50115+,ECO detailed route (stopped),,,,,2979725,,"on full-pass-clock-first's routed database: sizing, 380 hold buffers, 4,883 nets' wires destroyed; tracks reassigned to every net, violations counted halfway through the first iteration at 37.8 GB"
eco-reroute guides removed,2026-12-24,7d50115+,ECO detailed route (stopped),,,,,,,"guides kept on 81 touched nets only; 72 violations, then DRT-1231 on an untouched net's scan enable pin"
full-pass-repair final,2026-12-24,cca5d77,ECO and finish (fill; extracted; sign-off in four groups),-96.8,-1.7,-22.7,0,0,21557,"ECO: 899 cells to SLVT, TNS -9.5 to -1.9 ns on the flow's timing; sign-off: setup 79 of 36,498 endpoints at SS, hold 453 at FF, 502 slew pins at SS, clock slew 92.9 ps at TT; routing, DRC and LVS pass; IR 0.75%/0.73%; 129.7 mW"
port-side-registers,2026-12-24,1e4028c+,placement (stopped),-119.7,-9.0,-12.2,,,,"ready pair, pool and rotator series compares (242 registers) in the queue region; the compares' results crossed the core back to the pool; abandoned at placement"
port-side ready pair,2026-12-24,ece60f9,placement (stopped),-135.7,,,,,,"ready pair alone in the queue region; repair stopped on arbiter.reprice_res_ready_reg/D, whose next state waits on the pool 213 um away; abandoned during the first repair pass"
ci-place-stage before,2026-12-24,1e4028c,global placement without repair (legalized),-535.4,-297.9,not read,,not run,19000,"CI placement of the time; utilization 46.5% (open); 280 s on four threads"
ci-place-stage,2026-12-24,1e4028c+,placement (legalized),-24.4,-0.2,-12.2,,not run,19630,"make place as CI now runs it; check_floorplan 0 failures, utilization 48.1%; 461 s on four threads"
route-hold-margin,2026-12-24,ece60f9,global route repair (stopped),,,+10.4,,,,"hold repair at a 25 ps margin: 15,427 endpoints inside it, 2,948 buffers in about 18 minutes at +10.4 ps worst; stopped, margin back to 5 ps"
eco-hold-buffers held 3523,2026-12-24,b43efe0,ECO detailed route (stopped),,,,,418,,"on full-pass-repair's routed database: 1,836 buffers, 44 inverters resized, 3,523 nets unrouted, the rest held as special wires; no DRT-1231; 350 M2 shorts left after iteration 10"
eco-hold-buffers held 12533,2026-12-24,b43efe0+,ECO detailed route (stopped),,,,,5158,,"as above with 9,010 nets over changed cells (M1 to M3) unrouted too; stopped after iteration 7 at 5,158 violations, 75 min, 25.4 GB"
eco-hold-buffers held 7643,2026-12-24,b43efe0+,ECO detailed route (killed),,,,,34095,,"as above with 4,120 nets over changed cells (M1, M2, V1) unrouted; ended by the out-of-memory killer in iteration 1 while a second detailed route ran on the machine"
gateenable cts,2026-12-24,691ecee+,clock tree and repair,-27.0,-0.0,4.8,,not run,,"pool entry gates split into 72 by register cluster (flow/gate_split.tcl); was -80.0 ps on full-pass-scan-order; 3,089 hold buffers against 2,668"
gateenable global route,2026-12-24,691ecee+,global route with two repair rounds,-93.8,-1.9,5.0,not known,not run,,"worst pool gate enable +3.7 ps (was -46.4); worst path reprice_res_series[8] to arbiter.same_bit; 3,234 hold buffers; last incremental route congested (GRT-0116), run again with -allow_congestion, no congestion report; not kept"
eco-route-markers,2026-12-25,6b24e3f,ECO detailed route (stopped),,,,,5457,,"on full-pass-scan-order's swapped database: 8 markers left by detailed routing; 419 nets routed again, 142,024 held as special wires: 8,181 then 5,457 and 5,515 violations; with 16 nets 658 then 416; the held wires' missing patches were suspected and ruled out by the second trial; stage taken out"
sramlead cts,2026-12-24,691ecee+,clock tree and repair,-79.7,-0.1,4.6,,not run,,"first trial (BUFx8 ahead of late pins): SRAM branches aimed at their own lead windows, clock pins held to 42 ps at SS (35 then 2 repairs); 2,669 hold buffers; worst clock pin slew 39.9 ps at TT (separate session), against 84.5"
sramlead global route,2026-12-24,691ecee+,global route with repair (four threads),-123.3,-2.3,5.0,0,not run,,"first trial (BUFx8 ahead of late pins): bank 0's and bank 1's second and bank 3's first SRAM read setup +119.1, +67.4, +79.4 ps at SS (was +0.6, +2.2, +40.9); three pins over the slew limit after the last incremental route set the worst path; first pass overflow 1; TT clock slew 47.1 ps"
sramlead copies cts,2026-12-24,1ee4b50,clock tree and repair,-79.8,-0.1,4.8,,not run,,"second trial, leaf buffer copies for clock slew: 2,547 hold buffers; latest register arrival 534.8 ps at SS after balancing (545.3 first trial, 525.8 full-pass-scan-order)"
sramlead copies global route,2026-12-24,1ee4b50,global route repair (stopped),-152.5,-21.5,-25.0,0,not run,,"stopped after electrical repair, before setup and hold repair, for time; before repair -395.5 ps (-40.6 ns), FF hold -16.0 ps"
eco-route-markers patches,2026-12-25,09cd5ee+,ECO detailed route (30 iterations),,,,,108,,"second trial on the same database: 16 nets routed again, 142,427 held as special wires with their 279,403 patches: 644, 416, 352 and down to 108 after iteration 30 (18.5 min, 5.9 GB on three threads); every marker involves a rerouted net; the router crashed writing its access points, and it deleted the held nets' wires; stage stays out"
full-pass-scan-order global route,2026-12-24,2a624fa,global route with two repair rounds,-46.4,-0.0,5.0,0,not run,,"scan chains by clock gate and a second repair round; placed -28.6 ps, tree -80.0 ps / +4.5 ps with 2,668 hold buffers; 2,883 hold buffers in all"
full-pass-scan-order route,2026-12-25,1e0a8b9,detailed route,-120.7,-12.9,-21.1,,8,,"flow 2a624fa with a nine-hour route limit; 30 iterations, 8 markers left near x = 96, y = 96 um; 11,134 s on eight threads, 25.5 GB; 1.48 m, 1.93 million vias; figures on the ECO stage's extraction"
full-pass-scan-order final,2026-12-25,1e0a8b9,ECO and finish (fill; extracted; complete sign-off with --record),-98.1,-2.8,-21.1,0,8,21056,"ECO: 1,084 cells to SLVT; SIGNOFF FAIL: 23 passed, routing and LVS fail (8 markers, 3 shorts), slack, clocks and electrical open; setup 164 of 36,498 at SS, -15.1 ps at TT, met at FF; hold 241 at FF; slew 33 pins at SS; goals pass"
full-pass-lead-window global route,2026-12-25,09cd5ee,global route with two repair rounds,-187.7,-6.8,5.0,0,not run,,"SRAM lead windows and clock pin slew bound in the tree (run sramlead), from full-pass-scan-order's placement; tree -79.8 ps / +4.8 ps, 2,547 hold buffers; worst after the last incremental route: arbiter.same_bit from the result series port; FF setup -80.2 ps; not routed"
grt-buffer-removal critical nets,2026-12-25,9cf4a3b~1,global route repair (failed),-352.5,-8.0,1.1,,not run,,"repair stage from full-pass-lead-window's first route with -critical_nets_percentage 10 and -resistance_aware on the incremental routes; jumps at every buffer removal as before; stopped in the second round by GRT-0228 (edge usage 65534)"
grt-buffer-removal adjustment,2026-12-25,9cf4a3b~1,global route repair (failed),-462.5,-12.5,4.9,,not run,,"repair stage with a layer adjustment of 0.15 for the incremental routes; jumps at every buffer removal as before; stopped in the second round by GRT-0228; a trial with both changes was stopped for the same reason"
grt-buffer-removal no removal,2026-12-25,9cf4a3b,global route with two repair rounds,-92.2,-5.3,5.0,0,not run,,"setup repair without buffer removal: first round -92.5 ps against -463.0, FF setup +18.4 ps against -80.2; 2,787 hold buffers; worst the series compares behind the result series port; database taken on by full-pass-lead-window"
eco-hold-threshold,2026-12-25,49ef512+,ECO on full-pass-scan-order's routed database,-1330.0,-77.3,-21.1,,,,"hold step by slower threshold voltage after the setup swaps: 23 cells moved, FF hold unchanged, setup broke at both corners (cause not traced); not kept"
full-pass-lead-window route,2026-12-25,9cf4a3b,detailed route,-133.3,-16.3,-11.6,,0,,"global route from run grt-buffer-removal's repair trial (-92.2 ps); 20 iterations, no violation left; 6,475 s on eight threads, 25.4 GB; 1.48 m, 1.92 million vias; figures on the ECO stage's extraction"
full-pass-lead-window final,2026-12-25,26b61f3,ECO and finish (fill; extracted; complete sign-off with --record),-134.4,-9.1,-11.6,0,0,21056,"ECO: 841 cells to SLVT; SIGNOFF FAIL: 23 passed, routing, LVS and clocks fail only on stale pending rows (removed), slack and electrical open; setup 174 of 36,498 at SS behind the result series port, -58.5 ps at TT, -18.7 ps at FF; hold 136 at FF; slew 21 pins at SS; clock slew met; IR 0.69%, 129.1 mW"
gateenable split no removal,2026-12-25,26b61f3+,global route with two repair rounds,-54.7,-1.4,5.0,0,not run,,"pool entry gates split by register cluster (72 gates), lead-window tree, setup repair without buffer removal, from full-pass-lead-window's placement; tree -36.7 ps / +4.7 ps with 3,023 hold buffers; 3,189 hold buffers in all against 2,787 without the split (-92.2 ps); worst the series compares behind the result series port; split kept"
full-pass-gate-split route (killed),2026-12-25,73ca28f,detailed route (killed),,,,,,,"global route of the gateenable split trial (-54.7 ps); killed by the kernel's out-of-memory killer at 90% of the first iteration (23.1 GB resident) while the sign-off of full-pass-lead-window ran beside it on the same machine; started again alone"
full-pass-gate-split route,2026-12-25,73ca28f,detailed route (30 iterations),-116.9,-15.1,-18.1,,2,,"pool entry gates split; global route of the gateenable second trial (-54.7 ps); second attempt alone on eight threads, 6,033 s; 2 markers near x = 93, y = 96 um (1 M2 short, 1 M3 spacing to VSS); figures on the ECO stage's extraction"
full-pass-gate-split final,2026-12-25,73ca28f,ECO and finish (fill; extracted; not signed off),-89.8,-5.4,-18.1,0,2,,"ECO: 1,016 cells to SLVT; FF setup +14.9 ps; worst the compares behind the result series port; sign-off not run at the time of the record"
full-pass-gate-split signoff,2026-12-25,0de3c85,complete sign-off with --record,-89.9,-5.42,-18.1,0,2,21128,"SIGNOFF OPEN: 23 passed; routing (2 markers), LVS (1 short), slack, clocks (4 port registers over the port-skew bar at SS, 1 at TT; chain ends, which the tree's port list left out) and electrical (25 slew pins at SS) open on their pending rows; TT setup -25.1 ps, FF setup met; hold -18.1 at FF, -4.7 at TT, -1.4 at SS; 130.7 mW"
full-pass-reroute repair (stopped),2026-12-25,bd3e594,repair stage and second detailed route (stopped),-74.4,-1.6,8.0,0,,,"repair on the first route's extraction of full-pass-gate-split with the tree's port list (501 clock delay buffers; the chains' ends left out); second route stopped at 90% of its first iteration to take the chains' ends in"
full-pass-reroute repair,2026-12-25,f4abf37,repair stage on the first route's extraction,-74.4,-1.6,8.0,0,,,"527 clock delay buffers at the 762 clk and 84 hclk port registers, 104 slew buffers, setup repair (38 buffers, 296 resized), 1,077 hold buffers at 8 ps margin; 2,013 cells new or resized, 141,177 nets to route again; 12 min, 6.7 GB; new nets estimated from placement"
full-pass-reroute route,2026-12-25,f4abf37,second detailed route (30 iterations),-85.3,-4.7,4.5,,1,,"every signal net routed again from the guides; 7,406 s beside other work, 26.5 GB; 1 M2 short at x = 94.4, y = 94.3 um; figures on the ECO stage's extraction"
full-pass-reroute final,2026-12-25,30e0ddb,ECO and finish (fill; extracted; complete sign-off with --record),-86.4,-2.43,4.5,0,1,21263,"ECO: 565 cells to SLVT; SIGNOFF FAIL: 23 passed, clocks and electrical fail only on their pending rows (removed), routing and LVS (1 short) and slack open; setup 72 of 36,562 at SS (47 the compares behind the result series port), -20.9 ps at TT, met at FF; hold met at every corner; no slew misses; port registers within 25.3 ps; clock slew 42.8 ps at TT; IR 0.73%, 131.8 mW; project checks pass but two SRAM lead windows at SS; views' Liberty and LEF checks pass"
grt-resistance-aware,2026-12-25,4b1f058,global route and its repair session (database not saved),-11.9,-0.0,5.1,0,,,"full-pass-gate-split's tree, signal nets routed with -critical_nets_percentage 10 -resistance_aware: -146.5 ps before repair (was -452.5), -11.9 after both repair rounds (was -54.7); FF hold +5.1, 3,192 hold buffers; session ended on an error after its timing lines because its script was edited mid-run"
repair-setup-skew,2026-12-25,b1938d7,repair stage on the first route of full-pass-gate-split (no second route),-73.3,-1.5,8.0,0,,,"as full-pass-reroute repair, plus 35 clock delay buffers at rotator compares that miss setup (within 25 ps of the mean, outputs keep 10 ps per buffer); worst -73.3 ps (was -74.4), now an arbiter compare; 4,269 hold buffers"
full-pass-layers global route,2026-12-25,da6d8a0,global route with two repair rounds,0.0,0.0,5.0,0,,,"make signoff from a clean clone; critical nets on the layers of least resistance: -190.5 ps before repair (full-pass-gate-split -452.5), met after repair (was -54.7); 3,335 hold buffers; placement blockage at the router's old spot"
full-pass-layers route,2026-12-25,da6d8a0,first detailed route,-72.0,-10.1,-26.4,,1,,"3,979 s on eight threads, 25.1 GB; one M2 spacing marker at bank 1's second SRAM (x = 75.23, y = 117.67 um), none in the old spot; figures on the repair stage's extraction"
full-pass-layers repair,2026-12-25,95a90e7,repair stage on the first route's extraction,-7.0,-0.0,8.0,0,,,"702 clock delay buffers at port registers and 22 for setup at rotator compares; setup repair at 10 ps margin (655 resized, 518 of them in threshold voltage, 69 buffers); 1,111 hold buffers at 8 ps margin; 2,889 cells new or resized"
full-pass-layers final,2026-12-25,95a90e7,second detailed route (clean from iteration 13) and ECO and finish,-30.7,-0.1,3.4,0,0,,"second route 3,992 s, 25.4 GB, no violation; extracted -38.7 ps at SS; ECO 306 cells to SLVT; left on the pool's entry 6 clock gate enables (-30.7, -23.7) and bank 1's data selects (-19.1 to -15.0); flow figures, sign-off pending"
full-pass-skew trial 1,2026-12-26,19c30ed,repair stage (stopped),,,,,,,"signal 11 in the new clock step: path ends read after other timing queries had freed them"
full-pass-skew trial 2,2026-12-26,9bb4371,repair stage and part of the second route (stopped),8.2,0.0,8.0,0,,,"1,000 clock delay buffers at 338 registers and gates, crossing reply registers and bank 0's write-data registers among them; SRAM trims on the SRAM's clock pin; stopped and changed"
full-pass-skew repair,2026-12-26,d111338,repair stage on the first route of full-pass-layers,8.2,0.0,8.0,0,,,"two clock gates with late port registers hung one buffer up (clk port registers -27.5 to +10.4 ps of the mean, was +36.7); 857 clock delay buffers at 307 registers and gates; 3 SRAM trims; slew at 20% margin (344 buffers); 1,176 hold buffers"
full-pass-skew final,2026-12-26,d111338,second detailed route (clean from iteration 14) and ECO and finish,-32.2,-0.0,-2.5,0,0,21366,"sign-off OPEN (26 pass; slack, electrical open); second route 4,111 s, 25.6 GB; extracted -39.2 ps at SS (lost 47.4), hold -2.5 at FF; ECO 134 cells to SLVT; left on entry 6's latch_part1 enable (-32.2) and entry 4's latch_part8 (-12.9); two scan inputs miss hold at FF"
full-pass-crossing global route,2026-12-26,89beb39,global route with two repair rounds,-3.0,-0.0,5.0,0,,,"make signoff from a clean clone, RTL d5d878c, twelve threads; -137.1 ps before repair; 3,209 hold buffers"
full-pass-crossing route,2026-12-26,89beb39,first detailed route,-72.4,-7.6,-14.1,,1,,"3,923 s, 26.3 GB; one M2 spacing marker at bank 1's second SRAM (x = 75.23, y = 110.74 um)"
full-pass-crossing repair,2026-12-26,89beb39,repair stage on the first route's extraction,-32.0,-0.0,12.0,0,,,"lane 0's output gate hung one buffer up; 699 clock delay buffers at 281 registers and gates, 449 at port registers; setup repair stopped at entry 6's gate.latch (its registers had 41.9 ps on their outputs); 6,654 hold buffers"
full-pass-crossing final,2026-12-26,89beb39,second detailed route and ECO and finish,-41.7,-0.1,-3.1,0,1,21469,"second route 4,166 s, 26.8 GB, one M2 spacing marker at bank 1's second SRAM (x = 91.96, y = 110.34 um); extracted -41.7 ps at SS; ECO 91 cells to SLVT; sign-off FAIL (25 pass; routing on the marker, electrical only on a stale row; slack open); project checks pass but the clock report at SS (two SRAM windows)"
full-pass-ahb-ready global route,2026-12-27,fcf18bd,global route with two repair rounds,-3.1,-0.0,5.0,0,,,"make signoff from a clean clone, RTL 2099b4f, M3 kept 0.1 um off the SRAMs' side edges, twelve threads; -132.4 ps before repair; tree 2,598 hold buffers, 2,802 after the global route"
full-pass-ahb-ready route,2026-12-27,fcf18bd,first detailed route,-74.8,-11.9,-15.7,,0,,"5,077 s, 26.3 GB; no violation from iteration 13 on"
full-pass-ahb-ready repair with a moved reference,2026-12-27,fcf18bd,repair stage on the first route's extraction,-69.5,-1.7,16.0,,,,"clock moves put the port delays' reference register 57 ps late; setup repair stopped on reprice_res_valid (+7.4 ps in a fresh session); second route stopped in its first iteration"
full-pass-ahb-ready repair,2026-12-27,ff357f9,repair stage on the first route's extraction,-19.4,-0.0,16.0,,,,"SDC read again after the clock moves (-58.1 ps, was -81.0); stopped on reprice_res_valid into its ready register; 6,567 hold buffers at a 16 ps margin, 9,369 in all"
full-pass-ahb-ready final,2026-12-27,ff357f9,second detailed route and ECO and finish,-28.0,-0.1,12.4,0,0,,"second route 6,172 s, 26.9 GB, no violation from iteration 16; extracted -45.9 ps at SS (lost 26.5 against the repair), hold +12.4 at FF; ECO 124 cells to SLVT; finish 1,124 s, final -28.0 ps at reprice_res_valid into its ready register"
full-pass-ahb-ready sign-off,2026-12-27,984d4d4,views and complete sign-off run and project checks,-28.8,-0.102,10.8,0,0,21660,"make signoff on the same build folder, no stage rerun; SIGNOFF FAIL (26 pass; routing only on the stale marker row, removed; slack open): 11 setup misses at SS, every one a reprice result input (reprice_res_valid -28.8 ps, lane 1 rotator same[1] compares -18.1 to -1.0 ps); hold met everywhere; IR 1.22%; 133.9 mW; project checks pass but the clock report at SS (four SRAM lead windows; every SRAM path has positive slack)"
ahb-reset-eco first route,2026-12-27,5688cd3,late ECO stage and finish,-25.8,-0.1,12.4,0,0,,"AHB reset term as an OR2 at hreadyout; lane 1 same[1] compare cloned, ready register and OA21 moved onto the AOI22, 6 cells to SLVT, 6 input buffers to BUFx12f; incremental detailed route 431 to 0 violations in five passes, stage 1,892 s; ready register input +44.6 ps, worst other result input -0.3 ps, but reprice_res_ready -25.8 ps and ten arbiter endpoints to -8.0 ps through the moved register's output, clock and scan input"
ahb-reset-eco final,2026-12-27,69b1b5d,late ECO stage and finish,-0.3,-0.0,12.4,0,0,,"adds a buffer at the moved register's scan input driver, a BUFx6f at its output and a BUFx4 clock delay buffer; SLVT within 10 ps (9 cells); 457 to 0 violations in five passes, 13.6 min, 33.4 GB; stage 1,726 s, finish 977 s; worst -0.3 ps on arbiter.bank_data[1].slice[4].chosen[7] (+0.2 ps before the stage), every reprice result input meets (same_bit[69] +0.4 ps)"
ahb-reset-eco sign-off,2026-12-27,69b1b5d,views and complete sign-off run and project checks,-0.3,-0.0003,10.8,0,0,21662,"make signoff on the late ECO database; SIGNOFF FAIL: 25 pass, slack open (-0.3 ps on one arbiter path inside the block), crossings (AHB reset first stage feeds hreadyout), electrical (hreadyout without an output buffer) and frozen (start netlist does not load) fail; every reprice result input meets (+0.8 ps), reprice_res_ready +23.2 ps; hold +10.8 ps at FF; IR 1.22%; 133.9 mW; project checks in a clean clone pass but the clock report at SS (four SRAM lead windows); clk port registers -12.0 to +23.4 ps"
ahb-port-buffer first route,2026-12-27,a888092,late ECO stage and finish,-0.6,-0.0,12.4,0,0,,"OR2 of the AHB reset term ahead of hreadyout's output buffer; start saved with nets renamed apart for the frozen check; 21 cells on paths within 3 ps at SS to SLVT; 883 to 0 violations in five passes; stage 1,162 s, finish 539 s; worst arbiter.same_bit[69]_reg from reprice_res_series[9] -0.6 ps, every cell of the path SLVT, its own paths +62.3 ps"
ahb-port-buffer final,2026-12-27,364a1e2,late ECO stage and finish,4.2,0.0,10.3,0,0,,"result input registers within 5 ps take their clock delay buffers at RVT: same_bit[69] +0.9 to +16.6 ps and ready_q +4.3 to +20.3 ps in the stage's estimate; same route, 883 to 0 violations, 8.9 min, 32.8 GB; stage 1,112 s, finish 548 s; worst +4.2 ps at same_bit[6]; hold +10.3 ps at ready_q's scan input"
ahb-port-buffer sign-off,2026-12-27,7de6914,views and complete sign-off run and project checks,4.2,0.0,10.3,0,0,21662,"signoff run --record beside make views, then make -k project-checks, in a clean clone; SIGNOFF OPEN: 28 pass, crossings open on its pending row (the AHB reset first stage feeds hreadyout); setup met at every corner (+4.2 ps SS, +50.4 TT, +68.1 FF), hold +10.3 ps at FF; electrical and frozen pass; IR 1.22%; 133.9 mW; clock report fails at SS on four SRAM lead windows and on arbiter.ready_q_reg at +32.3 ps from the mean (30 ps)"
ahb-port-skew final,2026-12-27,00502dd,late ECO stage and finish,4.2,0.0,12.4,0,0,,"result input registers within 3 ps take the fewest clock delay buffers at RVT: same_bit[69] two of three (+0.9 to +11.0 ps in the stage's estimate), ready_q none; same route (883, 76, 37, 2, 0 violations), 10.0 min, 32.8 GB; stage 1,265 s, finish 654 s"
ahb-port-skew sign-off,2026-12-27,00502dd,views and complete sign-off run and project checks,3.6,0.0,10.8,0,0,21662,"signoff run --record beside make views in a clean clone, view checks after, the other project checks in a second clone on a copy; SIGNOFF OPEN: 28 pass, crossings open on its pending row; setup +3.6 ps SS, +50.4 TT, +68.1 FF; hold +10.8 ps FF; port skew 23.4 ps; IR 1.22%; 133.9 mW; clock report fails at SS only on four SRAM lead windows; clk port registers -11.9 to +23.4 ps"
clean-checkout route,2026-12-28,f805ca7,synthesis to the first detailed route,-20.8,-0.0,5.0,0,0,,"clean clone, empty build folder, twelve routing threads; global route with repair -20.8 ps; first route 87,071 to 0 violations in 17 passes, 48 min, 26.0 GB peak"
clean-checkout final,2026-12-28,002304f,repair to finish and GDS,-21.6,-0.0,9.5,0,0,,"repair estimate -0.5 ps; netlist ECO stage 12 cells; second route 90,016 to 0 violations in 13 passes, 2,977 s; ECO -61.8 to -21.6 ps with 112 SLVT; late ECO 65 SLVT, one RVT delay buffer; final -21.6 ps at arbiter.entry[7].gate.latch/ENA, reprice_res_ready -6.5, ready_q -3.8, entry[4] gate -2.8; hold +9.5 ps FF"
clean-checkout sign-off,2026-12-28,002304f,views and complete sign-off run and project checks,-21.6,-0.028,9.5,0,0,21606,"signoff run --record beside make views in the clean clone, view checks after, the other project checks in a second clone on a copy; SIGNOFF FAIL: 27 pass, slack fails (setup -21.6 ps SS at arbiter.entry[7].gate.latch/ENA, 3 endpoints; reprice_res_ready -6.6 ps), crossings open; setup +61.1 TT, +94.4 FF; hold +9.5 FF; port skew 23.9 ps; IR 1.09%; 133.1 mW; clock report fails at SS on two SRAM lead windows"
ready-half-way placement,2026-12-22,240532c,placement (clock tree not finished),,,,,,,"flow/place.tcl of 240532c with the ready group moved to x 162.9 um, half way to the pins, not committed; placed estimates at SS: reprice_res_ready output +47.6 ps, worst state path into the port register +45.0 ps; stopped in the clock tree (runs/ready-beside-pins.rst)"
ready-beside-pins route,2026-12-29,240532c,synthesis to the first detailed route and repair stage,-24.3,-0.2,16.0,0,0,,"clean clone, empty build folder, twelve routing threads; ready group moved beside the pins (8 cells to 276.6, 98.7); clock tree 2,671 hold buffers; global route with repair -0.6 ps; first route 85,356 to 0 violations in 15 passes; repair stage -24.3 ps, hold +16.0 ps"
ready-beside-pins final,2026-12-29,240532c,netlist ECO to finish and GDS,-28.1,-0.2,6.2,0,0,,"netlist ECO stage 9 cells, no compare cloned; second route 88,071 to 0 violations in 15 passes, 4,329 s; ECO stage -39.2 ps after 130 SLVT swaps (reprice_res_series[1] into the bit 1 compare registers); late ECO stage 32 SLVT swaps and 39 later register clocks, -28.1 ps; reprice_res_ready +94.7 ps at the ECO stage"
ready-beside-pins sign-off,2026-12-29,16551b4,views and complete sign-off run and project checks,-28.7,-0.213,6.2,0,0,21626,"signoff run --record beside make views RUN_NAME=ready-beside-pins in the clean clone (5,901 s), view checks after, the other project checks in a second clean clone on a copy of the build folder; SIGNOFF OPEN: 27 pass, slack open (setup -28.7 ps at SS, 19 endpoints, reprice_res_series[1] into the bit 1 compare registers), crossings open; reprice_res_ready +95.2 ps at SS; hold +6.2 ps FF; IR 1.12%; clock report fails on a port register (+33.3 ps) and SRAM windows"
