yosys -import

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set period $::env(SYNTH_CLOCK_PERIOD_PS)

set liberty_args {}
foreach lib $::env(SLOW_LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# kit cells and the sram as black boxes
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(SRAM_LIB)] {
  read_liberty -lib -setattr liberty_cell $lib
}

# design
foreach file $::env(SYNTH_RTL_FILES) {
  read_verilog -defer $file
}
set parameter_args {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
  lappend parameter_args -chparam $name $value
}
hierarchy -check -top $top {*}$parameter_args

# The top's units keep their hierarchy through mapping, so that every cell
# carries its unit's instance path after the final flatten and the floorplan
# can find it. Everything below a unit is flattened into it.
foreach module [split [string trim [tee -q -s result.string select -list-mod $top/c:* %M]] "\n"] {
  setattr -mod -set keep_hierarchy 1 $module
}
synth -top $top -flatten -run :fine
synth -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops are named after the register or port that they drive
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use_args
opt
setundef -zero

# logic mapping over all threshold voltages, timed against the compute clock
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
abc -D $period -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
tee -o $out/area_by_module.txt stat -top $top {*}$liberty_args -liberty $::env(SRAM_LIB)

# flat netlist
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI_CELL) -locell {*}$::env(TIE_LO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
tee -o $out/check.txt check
check -assert -mapped
tee -o $out/area.txt stat {*}$liberty_args -liberty $::env(SRAM_LIB)
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# cell, flop and threshold voltage counts
proc count {selection} {
  return [lindex [tee -q -s result.string select -count $selection] 0]
}
set cells [count t:*_ASAP7_75t_*]
set flops [count t:DFF*_ASAP7_75t_*]
set scan_flops [count t:SDF*_ASAP7_75t_*]
set clock_gates [count t:ICG*_ASAP7_75t_*]
set srams [count t:$::env(SRAM_NAME)]
set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "flops [expr {$flops + $scan_flops}]"
puts $summary "clock_gates $clock_gates"
puts $summary "srams $srams"
proc chip_area {text} {
  regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area
  return $area
}
set area [chip_area [tee -q -s result.string stat {*}$liberty_args -liberty $::env(SRAM_LIB)]]
set cell_area [chip_area [tee -q -s result.string stat {*}$liberty_args]]
puts $summary [format "area_um2 %.0f" $area]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
foreach tag {L R SL} {
  set share [count t:*_ASAP7_75t_$tag]
  puts $summary [format "vt_%s %d %.1f%%" $tag $share [expr {100.0 * $share / $cells}]]
}
close $summary
