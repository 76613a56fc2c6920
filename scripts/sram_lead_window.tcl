# Lead of each sram's clock pin ahead of the registers that launch its inputs,
# in ps at SS and FF, as {least most}: the lead against the earliest register
# must reach the first figure, and against the latest stay within the second.
# Written by scripts/sram_slack.tcl on the routed design of run full-pass-reroute
# and derived in the floorplan document (Clock tree, SRAM clock lead).
set sram_lead_window {
  bank[0].store.sram0.macro {slow {2.6 217.2} fast {33.9 212.8}}
  bank[0].store.sram1.macro {slow {197.8 283.1} fast {40.4 250.9}}
  bank[1].store.sram0.macro {slow {3.8 233.9} fast {34.5 215.4}}
  bank[1].store.sram1.macro {slow {226.8 332.0} fast {85.9 264.3}}
  bank[2].store.sram0.macro {slow {145.2 236.3} fast {27.5 211.5}}
  bank[2].store.sram1.macro {slow {2.2 195.7} fast {33.3 184.9}}
  bank[3].store.sram0.macro {slow {137.8 265.7} fast {38.1 225.5}}
  bank[3].store.sram1.macro {slow {5.8 218.4} fast {35.6 202.8}}
}
