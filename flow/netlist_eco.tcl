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

# Each bit of a lane's result series compare drives that bit's register in
# all eight slices of the lane, which spread across it. Where the registers
# more than 30 um from the compare are left within 50 ps of failing at SS as
# placed, a clone of the compare by them taps the series wire ahead of the
# buffers that serve the compare alone, and feeds them. In run ahb-reset-eco
# the compare for lane 1's bit 1 sat at x 72 um and seven of its registers
# at x 97 to 114 um, which the series wire had passed on its way from the
# east pins. The margin is wide because the placed estimate of the valid's
# path into arbiter.ready_q_reg was 43 ps ahead of sign-off's extracted
# timing in run clean-checkout.
proc series_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set clones {}
foreach lane {0 1} {
  foreach bit {0 1 2 3 4 5 6 7 8 9} {
    set registers {}
    foreach slice {0 1 2 3 4 5 6 7} {
      set cells [get_cells -quiet "rotator.lane\[$lane\].slice\[$slice\].same\[$bit\]_reg"]
      if {[llength $cells] == 1} {
        lappend registers [sta::sta_to_db_inst $cells]
      }
    }
    set drivers {}
    foreach reg $registers {
      dict set drivers [[driver_of [$reg findITerm D]] getInst] 1
    }
    set compare [lindex [dict keys $drivers] 0]
    if {[llength $registers] != 8 || [dict size $drivers] != 1 || ![string match XNOR2* [[$compare getMaster] getName]]} {
      utl::info FLW 94 "lane $lane bit $bit: [llength $registers] registers on [dict size $drivers] drivers, not cloned"
      continue
    }
    set series_pin ""
    foreach pin {A B} {
      if {[string match reprice_res_series* [series_port [[$compare findITerm $pin] getNet]]]} {
        set series_pin $pin
      }
    }
    lassign [centre [list $compare]] compare_x compare_y
    set far {}
    set worst 1e9
    foreach reg $registers {
      lassign [centre [list $reg]] x y
      if {abs($x - $compare_x) + abs($y - $compare_y) > 30 * $dbu} {
        lappend far $reg
        set worst [expr {min($worst, [get_property [get_pins [$reg getName]/D] slack_max])}]
      }
    }
    if {$series_pin eq "" || [llength $far] == 0 || $worst >= 50.0} {
      utl::info FLW 95 [format "lane %d bit %d: compare %s, %d far registers%s, not cloned" $lane $bit \
        [$compare getName] [llength $far] [expr {[llength $far] ? [format ", worst %.1f ps" $worst] : ""}]]
      continue
    }
    set other_pin [expr {$series_pin eq "A" ? "B" : "A"}]
    set series [[$compare findITerm $series_pin] getNet]
    while {1} {
      set repeater [[driver_of [lindex [$series getITerms] 0]] getInst]
      if {![string match BUF* [[$repeater getMaster] getName]] || [llength [$series getITerms]] > 2} {
        break
      }
      set series [[$repeater findITerm A] getNet]
    }
    set clone [odb::dbInst_create $block [$compare getMaster] [$compare getName]_clone]
    place_at $clone {*}[centre $far]
    [$clone findITerm $series_pin] connect $series
    [$clone findITerm $other_pin] connect [[$compare findITerm $other_pin] getNet]
    set clone_net [odb::dbNet_create $block [$compare getName]_clone_y]
    [$clone findITerm Y] connect $clone_net
    foreach reg $far {
      set d [$reg findITerm D]
      $d disconnect
      $d connect $clone_net
    }
    lappend clones $clone
    utl::info FLW 96 [format "lane %d bit %d: compare %s cloned for %d registers at %.1f ps, input from net %s" \
      $lane $bit [$compare getName] [llength $far] $worst [$series getName]]
  }
}

# Only the new, grown and moved cells are legalized: every other cell
# keeps its place, and takes its own status back afterwards.
set moved [list $gate {*}$clones {*}$grown]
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
report_checks -path_delay max -scenes slow -to [get_ports reprice_res_ready] -format end -digits 1 \
  >> $reports/5_netlist_eco_placed.rpt
report_stage_timing netlist_eco

save_stage 5_netlist_eco.odb
