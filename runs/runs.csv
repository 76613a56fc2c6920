run,date,commit,stage reached,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,note
synth_first,2026-12-22,7a94710,synthesis,,,,,,16070,"119,936 cells, 13,449 flops; SS, no wires"
synth_timing,2026-12-22,6220581,synthesis,-355,-46.8,,,,16070,"make synth-timing: SS, no wires, ideal clocks"
place_trial,2026-12-22,6220581+,placement (legalized),-750.9,-460.4,not run,0.099 (placer),not run,18616,"core 270 x 180 um; no lane fences; SS, 5% derate, 27 ps uncertainty"
floorplan-210x140,2026-12-22,6220581,floorplan (global placement did not start),,,,,,16049,"core 210 x 140 um; cells fill 89.2% of the free core; GPL-0301 at 110%"
floorplan-candidates,2026-12-22,6220581,global placement and global route (no repair),-1388,,,823,,16049,"groups arrangement; staggered pairs 14307 and stacked columns 23434 overflow; unrepaired slack"
place-fence-divergence,2026-12-22,e67ec06+,global placement (diverged),,,,,,16070,"lane fences 77% with padding; GPL-0307 twice"
place-pins-beside-macros,2026-12-23,e67ec06+,placement (legalized),-873.5,-985.7,-12.2,32397,not run,17612,"no fences; pins beside macro groups; stale chains; scan_en unbuffered"
first-full-pass place,2026-12-23,backend,placement (legalized; fences removed before legalization),-593.8,-1177.1,-12.2,,,18706,"120,807-cell netlist; wirelength-driven placement; SS setup, FF hold, placement parasitics"
first-full-pass cts,2026-12-23,backend,clock tree and repair,-724.4,-1327.8,-178.2,,,20162,"SRAM branches 78 to 108 ps early at SS; register latencies 203 to 830 ps; 1,554 hold buffers"
first-full-pass global route,2026-12-23,backend,global route (overflow allowed),-2133.5,-3324.9,-434.9,55175,not run,,"2.49 m routed; M4 27923 and M6 18716 overflow; global-route parasitics"
