run,date,commit,stage reached,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,note
synth_first,2026-12-22,7a94710,synthesis,,,,,,16070,"119,936 cells, 13,449 flops; SS, no wires"
synth_timing,2026-12-22,6220581,synthesis,-355,-46.8,,,,16070,"make synth-timing: SS, no wires, ideal clocks"
place_trial,2026-12-22,6220581+,placement (legalized),-750.9,-460.4,not run,0.099 (placer),not run,18616,"core 270 x 180 um; no lane fences; SS, 5% derate, 27 ps uncertainty"
