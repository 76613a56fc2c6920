# The move of the result port's ready register, as the netlist ECO stage
# (flow/netlist_eco.tcl) ran it at commits 002304f to 05849fb (run
# clean-checkout), after the compare clone and before legalization. The late
# ECO stage made the same move at commits 322c847 to 00502dd (runs
# ahb-reset-eco to ahb-port-skew). It is outside the build, because the
# placement stage now puts the ready registers beside the port's pins. It
# expects the stage's $block, $db and $dbu, and leaves the cells that the
# stage then legalized in $oa, $ready, $scan_buffer, $output_buffer and
# $clock_buffer.

proc db_inst {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    utl::error FLW 90 "no single cell $name"
  }
  return [sta::sta_to_db_inst $cells]
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  utl::error FLW 91 "no driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The ready register's next state is an OA21, which stood east of the gates
# that take reprice_res_valid in run ahb-reset-eco, with the register
# further east again. Both move onto the gate that drives the OA21's late
# input, as the placement's estimated wires time it.
set ready [db_inst arbiter.reprice_res_ready_reg]
set oa [[driver_of [$ready findITerm D]] getInst]
set latest ""
set worst 1e9
foreach iterm [$oa getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set slack [get_property [get_pins [$oa getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack < $worst} {
      set worst $slack
      set latest $iterm
    }
  }
}
set source [[driver_of $latest] getInst]
lassign [centre [list $source]] x y
place_at $oa $x $y
place_at $ready $x $y
utl::info FLW 97 "[$oa getName] and the ready register moved onto [$source getName]"

# The move lengthens the register's other nets. A buffer by the driver of
# its scan input takes that wire off the compare that shares the driver, a
# buffer at its output drives the wire back to its loads, and the delay
# buffer on its clock pin grows to BUFx4 to drive its longer wire.
proc split_net {iterm master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  if {[$iterm isOutputSignal]} {
    set loads [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $loads
  } else {
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
  }
  return $buffer
}
set scan_in [$ready findITerm SI]
set scan_driver [[driver_of $scan_in] getInst]
set scan_buffer [split_net $scan_in BUFx2_ASAP7_75t_L ready_scan_buffer]
place_at $scan_buffer {*}[centre [list $scan_driver]]
set output_buffer [split_net [$ready findITerm QN] BUFx6f_ASAP7_75t_SL ready_output_buffer]
place_at $output_buffer $x $y
set clock_buffer [[driver_of [$ready findITerm CLK]] getInst]
if {[llength [[[$ready findITerm CLK] getNet] getITerms]] != 2 || ![string match BUF* [[$clock_buffer getMaster] getName]]} {
  utl::error FLW 104 "the ready register's clock pin has no delay buffer of its own"
}
if {![$clock_buffer swapMaster [$db findMaster BUFx4_ASAP7_75t_L]]} {
  utl::error FLW 105 "[$clock_buffer getName] does not grow to BUFx4"
}
