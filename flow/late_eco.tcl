source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 5_eco.odb
set reports $pnr_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_thread_count $::env(PNR_THREADS)

# A delay buffer of the clock tree stage shares its name with the net that
# it drives. A parasitics reader then takes that net's inner nodes (NAME:1)
# for pins of the cell and drops them, so such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 50 "$renamed nets renamed apart from their driving cells"

# The database as the stage starts from it, with only those nets renamed, is
# the start of sign-off's frozen check: a netlist written from the ECO
# stage's database does not load in Yosys, where a net and a cell may not
# share a name.
save_stage 5_eco_named.odb

# Timing on the ECO stage's extraction, whose wires these are. Extracting
# here instead reorders the database's wires, and the detailed router then
# finds breaks in nets that it did not touch.
set spef $pnr_dir/5_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(PNR_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_routing_limits
report_stage_timing late_eco_routed
set result_ports [get_ports {reprice_res_valid reprice_res_series[*]}]
report_checks -path_delay max -scenes slow -through $result_ports -format end -group_path_count 20 \
  -endpoint_path_count 1 -digits 1 > $reports/5_late_eco_before.rpt

set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst [list [[$inst getMaster] getWidth] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Cells on result input paths within 10 ps of failing move to SLVT, which
# keeps their footprints, and each input buffer weaker than BUFx12f grows to
# it. Both are chosen on the extracted wires before any other change.
set clocked {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clocked [$iterm getInst] 1
    }
  }
}
proc swap_to_slvt {path_ends} {
  set cells {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] >= 0} {
        dict set cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
      }
    }
  }
  set swapped {}
  foreach inst [dict keys $cells] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::clocked $inst] || [regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*)_(L|R)$} $master -> base]} {
      continue
    }
    if {![$inst swapMaster [$::db findMaster ${base}_SL]]} {
      utl::error FLW 102 "[$inst getName] does not swap to ${base}_SL"
    }
    dict set swapped $inst $master
  }
  return $swapped
}
set swapped [swap_to_slvt [find_timing_paths -path_delay max -scenes slow -through $result_ports \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 10.0]]
utl::info FLW 100 "[dict size $swapped] cells on result input paths moved to SLVT"

# Paths inside the block that the ECO stage's swaps left within 3 ps of
# failing at SS take SLVT too, since the cells that this stage moves and
# adds change the coupling of wires beside them (in run ahb-reset-eco an
# arbiter path at +0.2 ps before the stage missed by 0.3 ps after it). A
# swapped cell on a path that then misses hold at FF goes back.
set margin [swap_to_slvt [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 3.0]]
set restored 0
set holding {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0} {
      dict set holding [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
}
foreach inst [dict keys $holding] {
  if {[dict exists $margin $inst]} {
    $inst swapMaster [$db findMaster [dict get $margin $inst]]
    dict unset margin $inst
    incr restored
  }
}
utl::info FLW 106 "[dict size $margin] cells on paths within 3 ps at SS moved to SLVT, $restored restored for hold"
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

# The compare of reprice_res_series[1] for lane 1's same[1] registers sat
# by the other compares at x 72 um, and its output ran back east to the
# registers at x 97 to 114 um, past which the series wire had come. A clone
# by the registers taps the series wire on its way and feeds all but the
# nearest register.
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

# The ready register's next state is an OA21 east of the gates that take
# reprice_res_valid, and the register stood further east again. Both move
# onto the gate that drives the OA21's late input.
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
global_route -end_incremental -congestion_report_file $reports/5_late_eco_congestion.rpt
report_checks -path_delay max -scenes slow -through $result_ports -format end -group_path_count 20 \
  -endpoint_path_count 1 -digits 1 > $reports/5_late_eco_placed.rpt

# A result input register left within 3 ps of failing at SS takes its
# clock later: the repair stage's BUFx2 delay buffers on its clock pin move
# from LVT to RVT one at a time, from the register up, until its input has
# 8 ps of setup. Footprints and wires stay. Each buffer adds about 5 ps at
# SS, and the fewest are taken because port registers must stay within
# 30 ps of the mean clock arrival. A register whose own paths then keep
# less than 10 ps of setup at SS, or whose data input less than 12 ps of
# hold at FF, takes its buffers back.
proc setup_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  return [get_property $path_end slack]
}
set skewed 0
set close {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -through $result_ports \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 3.0] {
  lappend close [get_full_name [get_property $path_end endpoint]]
}
foreach endpoint $close {
  set data_pin [get_pins $endpoint]
  set reg [sta::sta_to_db_inst [get_cells -of_objects $data_pin]]
  set name [get_full_name [get_cells -of_objects $data_pin]]
  set chain {}
  set clock_pin [$reg findITerm CLK]
  while {1} {
    set net [$clock_pin getNet]
    if {[llength [$net getITerms]] != 2} {
      break
    }
    set delay [[driver_of $clock_pin] getInst]
    if {[[$delay getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
      break
    }
    lappend chain $delay
    set clock_pin [$delay findITerm A]
  }
  set before [setup_slack $data_pin]
  set taken {}
  foreach delay $chain {
    $delay swapMaster [$db findMaster BUFx2_ASAP7_75t_R]
    lappend taken $delay
    if {[setup_slack $data_pin] >= 8.0} {
      break
    }
  }
  if {[llength $taken] == 0} {
    continue
  }
  set own [lindex [find_timing_paths -path_delay max -scenes slow -from [get_pins $name/CLK]] 0]
  set own [expr {$own eq "" ? -1e9 : [get_property $own slack]}]
  set hold [lindex [find_timing_paths -path_delay min -scenes fast -to $data_pin] 0]
  set hold [expr {$hold eq "" ? -1e9 : [get_property $hold slack]}]
  if {$own < 10.0 || $hold < 12.0} {
    foreach delay $taken {
      $delay swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
    }
    utl::info FLW 108 "$name keeps its clock"
    continue
  }
  incr skewed
  utl::info FLW 109 [format "%s takes its clock later through %d of %d delay buffers at RVT, setup %.1f to %.1f ps" \
    $name [llength $taken] [llength $chain] $before [setup_slack $data_pin]]
}
utl::info FLW 107 "$skewed result input registers take their clocks later"

# The routes of every unchanged net stay, and the router lays the changed
# ones among them.
detailed_route -output_drc $reports/5_late_eco_drc.rpt -droute_end_iter $::env(PNR_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/5_late_eco_antennas.rpt

save_stage 5_late_eco.odb
