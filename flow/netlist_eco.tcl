source [file dirname [info script]]/common.tcl

# Netlist ECO: changes of cells and connections, made on the placed database
# of the repair stage, whose signal wires that stage has removed, so that the
# second detailed route lays the changed nets with every other net. Routing
# them alone among the routes of a finished database stopped on pins without
# access points (DRT-1231) wherever a worker ripped up a routed net, in the
# repair stage's trials and in a build of this flow from a clean checkout.
set ::clock_tree_built 1
open_stage 5_repair.odb
set reports $pnr_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_thread_count $::env(PNR_THREADS)

set_routing_limits
set result_ports [get_ports {reprice_res_valid reprice_res_series[*]}]
report_checks -path_delay max -scenes slow -through $result_ports -format end -group_path_count 20 \
  -endpoint_path_count 1 -digits 1 > $reports/5_netlist_eco_before.rpt

set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst [list [[$inst getMaster] getWidth] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Each result input buffer weaker than BUFx12f grows to it, at SLVT.
set grown {}
foreach port $result_ports {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUFx(2|3|4|5|6f)_} [[$inst getMaster] getName]]} {
      if {![$inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]]} {
        utl::error FLW 103 "[$inst getName] does not grow to BUFx12f"
      }
      lappend grown $inst
    }
  }
}
utl::info FLW 101 "[llength $grown] result input buffers grown to BUFx12f"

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
# AHB reset term: hreadyout is also high while the first stage of the AHB
# reset synchronizer is set. An OR gate by the port's output buffer takes
# the buffer's input and that stage's output, and drives the buffer, which
# stays the only cell on the port's net.
set port [$block findBTerm hreadyout]
set out_net [$port getNet]
set buffer NULL
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
  utl::error FLW 92 "hreadyout is not driven by a buffer of its own"
}
set buffer_input [$buffer findITerm A]
set in_net [$buffer_input getNet]
set first [db_inst fabric_reset.first]
set pin_reset [[$first findITerm QN] getNet]
set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] hreadyout_reset_term]
set gate_net [odb::dbNet_create $block hreadyout_reset_term_y]
place_at $gate {*}[centre [list $buffer]]
[$gate findITerm A] connect $in_net
[$gate findITerm B] connect $pin_reset
[$gate findITerm Y] connect $gate_net
$buffer_input disconnect
$buffer_input connect $gate_net
utl::info FLW 93 "[$buffer getName] driving hreadyout takes the OR2x2 [$gate getName] of [$in_net getName] and [$pin_reset getName]"

# In run ahb-reset-eco the compare of reprice_res_series[1] for lane 1's
# same[1] registers sat by the other compares at x 72 um, and its output
# ran back east to the registers at x 97 to 114 um, past which the series
# wire had come. A clone by the registers taps the series wire on its way
# and feeds every register more than 30 um east of the compare.
set far {}
set near {}
set compare NULL
foreach slice {0 1 2 3 4 5 6 7} {
  set reg [db_inst "rotator.lane\[1\].slice\[$slice\].same\[1\]_reg"]
  set driver [driver_of [$reg findITerm D]]
  if {$compare eq "NULL"} {
    set compare [$driver getInst]
  } elseif {[$driver getInst] ne $compare} {
    utl::error FLW 94 "lane 1's same\[1\] registers have more than one compare"
  }
  if {[lindex [$reg getLocation] 0] - [lindex [$compare getLocation] 0] > 30 * $dbu} {
    lappend far $reg
  } else {
    lappend near $reg
  }
}
set master [$compare getMaster]
if {![string match XNOR2* [$master getName]] || [llength $far] == 0} {
  utl::error FLW 95 "unexpected compare [$compare getName] ([$master getName]) with [llength $far] far registers"
}
set series [[$compare findITerm A] getNet]
while {1} {
  set repeater [[driver_of [lindex [$series getITerms] 0]] getInst]
  if {![string match BUF* [[$repeater getMaster] getName]] || [llength [$series getITerms]] > 2} {
    break
  }
  set series [[$repeater findITerm A] getNet]
}
set series_net [$series getName]
set clone [odb::dbInst_create $block $master [$compare getName]_clone]
place_at $clone {*}[centre $far]
[$clone findITerm A] connect $series
[$clone findITerm B] connect [[$compare findITerm B] getNet]
set clone_net [odb::dbNet_create $block [$compare getName]_clone_y]
[$clone findITerm Y] connect $clone_net
foreach reg $far {
  set d [$reg findITerm D]
  $d disconnect
  $d connect $clone_net
}
utl::info FLW 96 "compare [$compare getName] cloned for [llength $far] registers, input from net $series_net"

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
# Only the new, grown and moved cells are legalized: every other cell
# keeps its place, and takes its own status back afterwards.
set moved [list $gate $clone $oa $ready $scan_buffer $output_buffer $clock_buffer {*}$grown]
foreach inst [$block getInsts] {
  if {![dict exists $placed $inst] || [lindex [dict get $placed $inst] 0] != [[$inst getMaster] getWidth]} {
    if {[lsearch -exact $moved $inst] < 0} {
      lappend moved $inst
    }
  }
}
utl::info FLW 99 "[llength $moved] cells new, resized or moved"
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst] && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus [lindex [dict get $placed $inst] 1]
  }
}
check_placement -verbose
foreach inst $moved {
  set location [$inst getLocation]
  utl::info FLW 98 [format "%s at (%.2f, %.2f)" [$inst getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
global_connect
global_route -end_incremental -congestion_report_file $reports/5_netlist_eco_congestion.rpt
report_checks -path_delay max -scenes slow -through $result_ports -format end -group_path_count 20 \
  -endpoint_path_count 1 -digits 1 > $reports/5_netlist_eco_placed.rpt
report_stage_timing netlist_eco

save_stage 5_netlist_eco.odb
