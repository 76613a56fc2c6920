source [file dirname [info script]]/common.tcl

open_stage 3_place.odb
set_routing_limits
set reports $pnr_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
source [file dirname [info script]]/gate_split.tcl
source [file dirname [info script]]/clock_arrivals.tcl

# The tree builder would put the srams on a tree of their own, so their clock
# pins come off the net here and are hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend srams $inst
    $pin disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# trees for clk and hclk
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Sign-off holds every clock pin to 60 ps of slew at TT, which the flow does
# not time. On the tree of run full-pass-scan-order the slew at SS was at
# least 1.03 times that at TT on every clock pin, and the global route raised
# the slew of a long leaf by up to 1.47 times its placement estimate, so the
# tree holds its clock pins to 60 * 1.03 / 1.47 = 42 ps at SS.
set clock_slew_bound 42.0
set clock_slew_ratio 1.03

proc clock_pin_slews {} {
  sta::worst_slack_cmd max
  set result {}
  foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
    lappend result [list $pin [get_property $pin slew_max]]
  }
  return [lsort -real -decreasing -index 1 $result]
}

# A leaf that misses the bound gets a larger driver, up to BUFx12. Beyond
# that its wire sets the slew, so the late pins, in groups no wider than
# 40 um, get a copy of the leaf buffer of their own at their centre, fed
# from the buffer's input net. A copy adds no stage, where a buffer ahead of
# the pins would make them later than the balance allows for. A leaf that a
# clock gate drives gets a BUFx8 ahead of the pins instead.
set clock_copies 0
proc copy_leaf_buffer {driver loads x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  incr ::clock_copies
  set copy [odb::dbInst_create $::block [$driver getMaster] clock_slew_copy$::clock_copies]
  set out [odb::dbNet_create $::block clock_slew_copy$::clock_copies]
  $out setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $out
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $out
  }
  $copy setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $copy setPlacementStatus PLACED

  # a leaf buffer left without loads goes
  set net [[$driver findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
set clock_upsize {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
}
proc repair_clock_slew {report stage} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set round 0} {$round < 4} {incr round} {
    set late {}
    foreach entry [clock_pin_slews] {
      lassign $entry pin slew
      if {$slew <= $::clock_slew_bound} {
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      dict lappend late [[$iterm getNet] getName] [list $pin $slew [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set repaired 0
    dict for {name pins} $late {
      set net [$::block findNet $name]
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        puts $report "$stage round $round net $name has no driving cell"
        continue
      }
      set driver [$driver getInst]
      set master [[$driver getMaster] getName]
      set worst [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
      if {[dict exists $::clock_upsize $master]} {
        set larger [dict get $::clock_upsize $master]
        puts $report [format "%s round %d net %-52s %4d pins %6.1f ps, %s to %s" \
          $stage $round $name [llength $pins] $worst $master $larger]
        $driver swapMaster [$::db findMaster $larger]
        incr repaired
        continue
      }
      set groups {}
      set group {}
      foreach entry [lsort -real -index 2 $pins] {
        if {[llength $group] > 0 && [lindex $entry 2] - [lindex $group 0 2] > 40.0} {
          lappend groups $group
          set group {}
        }
        lappend group $entry
      }
      lappend groups $group
      set copy [string match BUF* $master]
      puts $report [format "%s round %d net %-52s %4d pins %6.1f ps, %d %s" $stage $round $name \
        [llength $pins] $worst [llength $groups] [expr {$copy ? "copies of $master" : "buffers"}]]
      foreach group $groups {
        set x [mean [lmap entry $group {lindex $entry 2}]]
        set y [mean [lmap entry $group {lindex $entry 3}]]
        set loads [lmap entry $group {lindex $entry 0}]
        if {$copy} {
          copy_leaf_buffer $driver $loads $x $y
        } else {
          insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
            -buffer_name clock_slew -net_name clock_slew
          [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
        }
        incr repaired
      }
    }
    utl::info FLW 37 "$stage clock slew round $round: $repaired repairs"
    if {$repaired == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

set slew_report [open $reports/4_cts_clock_slew.rpt w]
repair_clock_slew $slew_report tree

# Register latencies in ps at each corner, midway between early and late as
# the port budgets take them: {clock {pin {corner ps}}}.
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# the clock gate above a clock pin, or "" for a free register
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A net that also feeds clock buffers or gates is delayed at its registers
# alone. Dummy loads of the tree builder drive nothing and do not count.
proc drives_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      return 1
    }
    if {[[$iterm getMTerm] getName] eq "A"} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        return 1
      }
    }
  }
  return 0
}

# BUFx2 is the smallest buffer allowed. It adds about 18 ps at SS and 10 ps at
# FF on a clock pin, which sets the steps below.
set delay_cell BUFx2_ASAP7_75t_L
set delay_step_slow 18.0
set delay_step_fast 10.0

proc insert_delay {pin count name} {
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::delay_cell -load_pins $pin -buffer_name $name -net_name $name
  }
}

# The tree builder balances the branches behind the clock gates against the
# free branches only coarsely, and the gated groups end up to 100 ps apart at
# SS. Every group is raised towards a common latency, the 97th percentile of
# its clock at SS, by delay buffers ahead of its clock gate, and then every
# leaf net still early by the same buffers ahead of its leaf buffer. The late
# groups are left as they are, so no register moves up the tree. Raising the
# clock gates also gives their enables back the time that the gate's early
# clock takes from them.
set balance_report [open $reports/4_cts_balance.rpt w]
set latencies [register_latencies]
set target {}
foreach clock {clk hclk} {
  set times [lsort -real [lmap {pin corners} [dict get $latencies $clock] {dict get $corners slow}]]
  dict set target $clock [lindex $times [expr {int(0.97 * ([llength $times] - 1))}]]
}
set tolerance 10.0
for {set round 0} {$round < 5} {incr round} {
  if {$round > 0} {
    set latencies [register_latencies]
  }
  set gate_times {}
  set leaf_times {}
  set leaf_pins {}
  set leaf_gate {}
  set gate_clock {}
  foreach clock {clk hclk} {
    set slow {}
    set fast {}
    dict for {pin corners} [dict get $latencies $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      set gate [gate_above $iterm]
      set leaf [[$iterm getNet] getName]
      dict lappend gate_times $gate [dict get $corners slow]
      dict lappend leaf_times $leaf [dict get $corners slow]
      dict lappend leaf_pins $leaf [list $pin [dict get $corners slow]]
      dict set leaf_gate $leaf $gate
      dict set gate_clock $gate $clock
      lappend slow [dict get $corners slow]
      lappend fast [dict get $corners fast]
    }
    puts $balance_report [format "round %d %-4s target %.1f  SS %.1f to %.1f, mean %.1f  FF %.1f to %.1f, mean %.1f" \
      $round $clock [dict get $target $clock] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [mean $slow] \
      [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [mean $fast]]
  }

  set raised {}
  set inserted 0
  dict for {gate times} $gate_times {
    if {$gate eq ""} {
      continue
    }
    set deficit [expr {[dict get $target [dict get $gate_clock $gate]] - [mean $times]}]
    if {$deficit > $tolerance} {
      set count [expr {max(1, round($deficit / $delay_step_slow))}]
      puts $balance_report [format "round %d gate %-52s %4d registers %6.1f ps early, %d buffers" \
        $round $gate [llength $times] $deficit $count]
      insert_delay [get_pins $gate/CLK] $count clock_delay
      dict set raised $gate 1
      incr inserted $count
    }
  }
  dict for {leaf times} $leaf_times {
    set gate [dict get $leaf_gate $leaf]
    if {[dict exists $raised $gate]} {
      continue
    }
    set deficit [expr {[dict get $target [dict get $gate_clock $gate]] - [mean $times]}]
    if {$deficit <= $tolerance} {
      continue
    }
    set net [$block findNet $leaf]
    set driver [[net_driver $net] getInst]
    set clock_target [dict get $target [dict get $gate_clock $gate]]
    if {[drives_tree $net]} {
      foreach entry [dict get $leaf_pins $leaf] {
        lassign $entry pin time
        set deficit [expr {$clock_target - $time}]
        if {$deficit > $tolerance} {
          set count [expr {max(1, round($deficit / $delay_step_slow))}]
          puts $balance_report [format "round %d pin  %-52s %6.1f ps early, %d buffers" \
            $round [get_full_name $pin] $deficit $count]
          insert_delay $pin $count clock_delay
          incr inserted $count
        }
      }
      continue
    }
    if {[is_clock_gate $driver]} {
      set input [$driver getName]/CLK
    } else {
      set input [$driver getName]/A
    }
    set count [expr {max(1, round($deficit / $delay_step_slow))}]
    puts $balance_report [format "round %d leaf %-52s %4d registers %6.1f ps early, %d buffers" \
      $round $leaf [llength $times] $deficit $count]
    insert_delay [get_pins $input] $count clock_delay
    incr inserted $count
  }
  utl::info FLW 35 "balance round $round: $inserted delay buffers"
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
close $balance_report

# The srams sample their controls one cycle after the bank registers launch
# them, and the macro needs about 50 ps of hold. Each sram is clocked from a
# net of the register tree above those registers, ahead of them by the lead
# that its own window allows, so its inputs need no chain of hold buffers and
# its read paths keep their setup. The sram clock pins sit up to 100 um from the tree's upper nets, so each
# sram gets a branch of its own: a BUFx12 beside the tap and a BUFx8 beside
# the clock pin. A tap is about 35 ps from the next at SS, so the lead is
# trimmed by delay buffers ahead of the BUFx8, which also keeps the slew at the
# macro clock pin within the bound above.
proc launch_pins {sram} {
  set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
  set pins {}
  foreach object [get_fanin -to $inputs -startpoints_only -flat] {
    if {[sta::object_type $object] eq "Pin" && [get_property $object lib_pin_name] eq "CLK"} {
      lappend pins $object
    }
  }
  return $pins
}

# Free clock nets from the leaf above a register up to the root. A net below a
# clock gate is left out, so that the sram is never gated.
proc tree_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set nets {}
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

proc hang_branch {head net} {
  set input [$head findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [[[net_driver $net] getInst] getLocation] x y
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  buffer_trunk $head
}

proc trunk_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A trunk runs up to 340 um from its tap to the sram. Unbuffered, its delay
# follows the routed layers and detours (about 500 ps at FF after global
# route, against 200 ps estimated at placement), so it gets a repeater every
# 70 um. The repeaters of an earlier tap are taken out first.
set trunk_step 70.0
proc buffer_trunk {head} {
  set name [string range [$head getName] 0 end-[string length _clock_head]]
  set trunk [[$head findITerm Y] getNet]
  while {1} {
    set inst [[trunk_load $trunk] getInst]
    if {![string match ${name}_clock_repeater* [$inst getName]]} {
      break
    }
    set out [[$inst findITerm Y] getNet]
    set next [trunk_load $out]
    $next disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    $next connect $trunk
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set load [trunk_load $trunk]
  lassign [$head getLocation] x0 y0
  lassign [[$load getInst] getLocation] x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / ($::trunk_step * $dbu))) - 1}]
  set net $trunk
  for {set k 1} {$k <= $count} {incr k} {
    set distance [expr {$length * $k / ($count + 1)}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set rise [expr {$distance - $across}]
      set y [expr {$y0 + ($y1 > $y0 ? $rise : -$rise)}]
    }
    set repeater [odb::dbInst_create $::block [$::db findMaster BUFx12_ASAP7_75t_L] ${name}_clock_repeater$k]
    set out [odb::dbNet_create $::block ${name}_clock_trunk$k]
    $out setSigType CLOCK
    $load disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $load connect $out
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    set net $out
  }
}

# one more delay buffer ahead of the tail, or one fewer
proc add_trim {tail name} {
  set input [$tail findITerm A]
  set net [$input getNet]
  set trim [odb::dbInst_create $::block [$::db findMaster $::delay_cell] $name]
  set out [odb::dbNet_create $::block $name]
  $out setSigType CLOCK
  $input disconnect
  [$trim findITerm A] connect $net
  [$trim findITerm Y] connect $out
  $input connect $out
  lassign [$tail getLocation] x y
  $trim setLocation $x $y
  $trim setPlacementStatus PLACED
}

proc remove_trim {tail} {
  set input [$tail findITerm A]
  set out [$input getNet]
  set trim [[net_driver $out] getInst]
  set net [[$trim findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $out
  $input connect $net
}

# The aim keeps 10 ps at SS and 5 ps at FF inside the window's ends, for the
# lead that the routes move (at most 5.1 ps from the tree to the global route
# of run full-pass-scan-order). A lead above 100 ps is trimmed only where the
# window's lower end asks for less. The window's lower end at FF counts the
# hold buffers of the run that measured it, which a new tree does not keep,
# so the lead stays at 44 ps at FF or more. A macro that the window file does
# not list is aimed at 60 to 100 ps at SS.
source [file dirname [info script]]/../scripts/sram_lead_window.tcl
proc lead_aim {sram} {
  set key [string map {\\ ""} [$sram getName]]
  if {![dict exists $::sram_lead_window $key slow] || ![dict exists $::sram_lead_window $key fast]} {
    utl::warn FLW 38 "no lead window for $key, aimed at 60 to 100 ps at SS"
    return {slow_floor 60.0 slow_cap 100.0 fast_floor 44.0 fast_cap 1e9}
  }
  lassign [dict get $::sram_lead_window $key slow] slow_least slow_most
  lassign [dict get $::sram_lead_window $key fast] fast_least fast_most
  set slow_floor [expr {$slow_least + 10.0}]
  return [dict create slow_floor $slow_floor \
    slow_cap [expr {min($slow_most - 10.0, max(100.0, $slow_floor + 40.0))}] \
    fast_floor [expr {max($fast_least + 5.0, 44.0)}] fast_cap [expr {$fast_most - 5.0}]]
}

set branches {}
foreach sram $srams {
  set name [regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
  set launch [launch_pins $sram]
  if {[llength $launch] == 0} {
    utl::error FLW 30 "no register launches the inputs of [$sram getName]"
  }
  set path [tree_path [sta::sta_to_db_pin [lindex $launch 0]]]
  if {[llength $path] < 2} {
    utl::error FLW 34 "no free clock net above the registers of [$sram getName]"
  }

  set head [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] ${name}_clock_head]
  set tail [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] ${name}_clock_tail]
  set trunk [odb::dbNet_create $block ${name}_clock_trunk]
  set leaf [odb::dbNet_create $block ${name}_clock]
  foreach net [list $trunk $leaf] {
    $net setSigType CLOCK
  }
  [$head findITerm Y] connect $trunk
  [$tail findITerm A] connect $trunk
  [$tail findITerm Y] connect $leaf
  [$sram findITerm clk] connect $leaf
  lassign [[$sram findITerm clk] getAvgXY] - x y
  $tail setLocation $x $y
  $tail setPlacementStatus PLACED

  # first guess: the branch itself takes about 160 ps at SS
  set aim [lead_aim $sram]
  set guess [expr {([dict get $aim slow_floor] + [dict get $aim slow_cap]) / 2.0 + 160.0}]
  set launch_late [tcl::mathfunc::max {*}[lmap pin $launch {get_property $pin arrival_max_rise}]]
  set level [expr {[llength $path] - 1}]
  for {set n 1} {$n < [llength $path]} {incr n} {
    set driver [net_driver [lindex $path $n]]
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$launch_late - $arrival >= $guess} {
      set level $n
      break
    }
  }
  hang_branch $head [lindex $path $level]
  dict set branches $sram [dict merge $aim [dict create name $name head $head tail $tail path $path \
    level $level launch $launch trims 0 lowered 0 raised 0 done 0]]
}

# Each round measures every sram's lead against its earliest and its latest
# launching register, moves a branch one tap up when it is short of its aim,
# removes a trim first where there is one, and trims a branch whose latest
# lead is above its aim at either corner while the trim keeps both lower ends.
set lead_report [open $reports/4_cts_sram_clock.rpt w]
puts $lead_report [format "%-5s %-32s %10s %10s %10s %10s" aim sram "SS floor" "SS cap" "FF floor" "FF cap"]
dict for {sram branch} $branches {
  puts $lead_report [format "%-5s %-32s %10.1f %10.1f %10.1f %10.1f" - [$sram getName] \
    [dict get $branch slow_floor] [dict get $branch slow_cap] [dict get $branch fast_floor] [dict get $branch fast_cap]]
}
puts $lead_report [format "%-5s %-32s %5s %5s %10s %10s %10s %10s" round sram level trims \
  "SS first" "SS last" "FF first" "FF last"]
proc sram_leads {sram launch} {
  sta::worst_slack_cmd max
  set clock_pin [pin_latency [get_pins [$sram getName]/clk]]
  set first {}
  set last {}
  foreach corner {slow fast} {
    set times [lmap pin $launch {dict get [pin_latency $pin] $corner}]
    dict set first $corner [expr {[tcl::mathfunc::min {*}$times] - [dict get $clock_pin $corner]}]
    dict set last $corner [expr {[tcl::mathfunc::max {*}$times] - [dict get $clock_pin $corner]}]
  }
  return [list $first $last]
}
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {sram branch} $branches {
    if {[dict get $branch done]} {
      continue
    }
    dict with branch {
      lassign [sram_leads $sram $launch] first last
      set slow_first [dict get $first slow]
      set slow_last [dict get $last slow]
      set fast_first [dict get $first fast]
      set fast_last [dict get $last fast]
      puts $lead_report [format "%-5d %-32s %5d %5d %10.1f %10.1f %10.1f %10.1f" $round [$sram getName] $level \
        $trims $slow_first $slow_last $fast_first $fast_last]
      if {$fast_first < $fast_floor || $slow_first < $slow_floor} {
        if {$trims > 0} {
          remove_trim $tail
          incr trims -1
          set lowered 1
        } elseif {$level < [llength $path] - 1} {
          incr level
          hang_branch $head [lindex $path $level]
          set raised 1
        } else {
          set done 1
        }
      } elseif {($slow_last > $slow_cap || $fast_last > $fast_cap) && !$lowered \
          && $fast_first - $delay_step_fast >= $fast_floor && $slow_first - $delay_step_slow >= $slow_floor} {
        if {$slow_last > $slow_cap + 70.0 && !$raised && $level > 1} {
          incr level -1
          hang_branch $head [lindex $path $level]
        } else {
          incr trims
          add_trim $tail ${name}_clock_trim$trims
        }
      } else {
        set done 1
      }
      if {!$done} {
        incr changed
      }
    }
    dict set branches $sram $branch
  }
  if {$changed == 0} {
    break
  }
}

# Port registers on both edges are drawn to the mean arrival of their clock,
# because the port budgets count from that mean. A register more than 12 ps
# early at either corner gets a delay buffer of its own on its clock pin.
set ports [port_registers]
utl::info FLW 32 "[llength $ports] port registers"
set port_report [open $reports/4_cts_port_registers.rpt w]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set latencies [register_latencies]
  set inserted 0
  foreach clock {clk hclk} {
    set means {}
    foreach corner {slow fast} {
      dict set means $corner [mean [lmap {pin corners} [dict get $latencies $clock] {dict get $corners $corner}]]
    }
    foreach pin $ports {
      if {![dict exists $latencies $clock $pin]} {
        continue
      }
      set slow [expr {[dict get $latencies $clock $pin slow] - [dict get $means slow]}]
      set fast [expr {[dict get $latencies $clock $pin fast] - [dict get $means fast]}]
      puts $port_report [format "round %d %-4s %-56s %7.1f %7.1f" $round $clock [get_full_name $pin] $slow $fast]
      if {($slow < -12.0 || $fast < -12.0) && $slow + $delay_step_slow < 25.0 && $fast + $delay_step_fast < 25.0} {
        insert_delay $pin 1 clock_port_delay
        incr inserted
      }
    }
  }
  utl::info FLW 33 "port round $round: $inserted delay buffers"
  if {$inserted == 0} {
    break
  }
}
close $port_report

# sram tails and delay buffers added since the tree was built
repair_clock_slew $slew_report branches

# the new clock cells are legalized before timing is repaired
detailed_placement
estimate_parasitics -placement
dict for {sram branch} $branches {
  lassign [sram_leads $sram [dict get $branch launch]] first last
  set slow_first [dict get $first slow]
  set slow_last [dict get $last slow]
  set fast_first [dict get $first fast]
  set fast_last [dict get $last fast]
  puts $lead_report [format "%-5s %-32s %5d %5d %10.1f %10.1f %10.1f %10.1f" legal [$sram getName] \
    [dict get $branch level] [dict get $branch trims] $slow_first $slow_last $fast_first $fast_last]
  if {$slow_first < [dict get $branch slow_floor] || $slow_last > [dict get $branch slow_cap]
      || $fast_first < [dict get $branch fast_floor] || $fast_last > [dict get $branch fast_cap]} {
    utl::warn FLW 31 [format "%s leads its registers by %.1f to %.1f ps at SS and %.1f to %.1f ps at FF, aimed at %.1f to %.1f and %.1f to %.1f" \
      [$sram getName] $slow_first $slow_last $fast_first $fast_last [dict get $branch slow_floor] \
      [dict get $branch slow_cap] [dict get $branch fast_floor] [dict get $branch fast_cap]]
  }
}
close $lead_report

# The flow does not time TT, so the report gives the bound on TT that the
# slew at SS implies.
proc report_clock_slew {report stage} {
  set slews [clock_pin_slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 1] > $::clock_slew_bound} {
      incr over
    }
  }
  lassign [lindex $slews 0] pin worst
  set line [format "%s: worst clock pin slew %.1f ps at SS or FF (%s), at most %.1f ps at TT; %d of %d pins above %.0f ps" \
    $stage $worst [get_full_name $pin] [expr {$worst / $::clock_slew_ratio}] $over [llength $slews] $::clock_slew_bound]
  puts $report $line
  foreach entry [lrange $slews 0 9] {
    puts $report [format "  %-64s %6.1f" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
  }
  if {$over > 0} {
    utl::warn FLW 39 $line
  } else {
    utl::info FLW 39 $line
  }
}
report_clock_slew $slew_report legalized

# Timing with the tree. The SDC is read again once, now that the registers'
# mean arrival is settled, and the port delays count from it.
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 >> $reports/4_cts_skew.rpt
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
report_stage_timing tree

# Setup repair swaps clock buffers and the tree builder's dummy loads to SLVT
# and undoes the balance, so the buffers and inverters on clock nets are held
# while timing is repaired.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "A"} {
      dict set clock_cells $inst 1
    }
  }
}
set clock_cells [dict keys $clock_cells]
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}

# repair at both corners: setup as at placement, hold in full at FF
set_placement_padding -global -left 0 -right 0
repair_timing -setup -repair_tns 100 -max_passes 5 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
estimate_parasitics -placement

# Legalization moves the hold buffers, and repair_timing leaves a few
# endpoints in every round (RSZ-0064). Those get delay buffers of their own,
# the sram inputs and the scan inputs first.
proc hold_violators {} {
  set pins {}
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000 -slack_max 0.0] {
      set pin [get_property $path endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  set sram {}
  set scan {}
  set rest {}
  foreach name [lsort [dict keys $pins]] {
    set pin [dict get $pins $name]
    if {[string match *.macro/* $name]} {
      lappend sram $pin
    } elseif {[string match */SI $name]} {
      lappend scan $pin
    } else {
      lappend rest $pin
    }
  }
  return [concat $sram $scan $rest]
}
for {set round 0} {$round < 4} {incr round} {
  set pins [hold_violators]
  utl::info FLW 36 "hold round $round: [llength $pins] endpoints"
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_delay -net_name hold_delay
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage_timing cts
report_clock_slew $slew_report repaired
close $slew_report

save_stage 4_cts.odb

report_clock_skew -digits 1 >> $reports/4_cts_skew.rpt
report_design_area > $reports/4_cts_area.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/4_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $reports/4_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_timing.rpt
