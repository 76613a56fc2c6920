# Lead of each sram's clock pin ahead of the registers that launch its inputs,
# in ps at SS and FF, as {least most}: the lead against the earliest register
# must reach the first figure, and against the latest stay within the second.
# Written by scripts/sram_slack.tcl on the routed design of run full-pass-repair
# and derived in the floorplan document (Clock tree, SRAM clock lead).
set sram_lead_window {
  bank[0].store.sram0.macro {slow {17.9 189.4} fast {39.3 174.1}}
  bank[0].store.sram1.macro {slow {170.2 215.8} fast {71.3 200.3}}
  bank[1].store.sram0.macro {slow {18.6 191.2} fast {39.5 174.5}}
  bank[1].store.sram1.macro {slow {183.3 251.8} fast {67.3 229.3}}
  bank[2].store.sram0.macro {slow {60.0 226.9} fast {11.5 208.1}}
  bank[2].store.sram1.macro {slow {6.3 210.0} fast {33.3 180.1}}
  bank[3].store.sram0.macro {slow {102.7 245.4} fast {36.0 218.8}}
  bank[3].store.sram1.macro {slow {22.6 199.7} fast {36.5 173.7}}
}
