source [file dirname [info script]]/common.tcl

open_stage 3_place.odb
set_routing_limits
set reports $pnr_dir/reports
set block [ord::get_db_block]

# The tree builder would put the srams on a tree of their own, so their clock
# pins come off the net here and are hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend srams [list $inst $net]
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

# The srams sample their controls one cycle after the bank registers launch
# them, and the macro needs about 50 ps of hold. Each sram is clocked from an
# earlier net of the register tree above those registers, 60 to 100 ps ahead
# of them at SS and at least 40 ps at FF, so its inputs need no chain of hold
# buffers and its read data leave earlier too. The sram clock pins sit up to
# 100 um from the tree's upper nets, and that wire alone costs about 130 ps at
# SS, so each sram gets a branch of its own: a BUFx12 beside the tap and a
# BUFx4 beside the clock pin.
proc pin_arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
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

set db [ord::get_db]
set branches {}
foreach entry $srams {
  set sram [lindex $entry 0]
  set name [regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
  set launch [launch_pins $sram]
  if {[llength $launch] == 0} {
    utl::error FLW 30 "no register launches the inputs of [$sram getName]"
  }
  set path [tree_path [sta::sta_to_db_pin [lindex $launch 0]]]
  if {[llength $path] < 2} {
    utl::error FLW 34 "no free clock net above the registers of [$sram getName]"
  }
  set late_sum 0.0
  set early_sum 0.0
  foreach pin $launch {
    set late_sum [expr {$late_sum + [pin_arrival $pin max]}]
    set early_sum [expr {$early_sum + [pin_arrival $pin min]}]
  }
  set launch_late [expr {$late_sum / [llength $launch]}]
  set launch_early [expr {$early_sum / [llength $launch]}]

  set head [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] ${name}_clock_head]
  set tail [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${name}_clock_tail]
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
  set level [expr {[llength $path] - 1}]
  for {set n 1} {$n < [llength $path]} {incr n} {
    set driver [net_driver [lindex $path $n]]
    set arrival [pin_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] max]
    if {$launch_late - $arrival >= 240.0} {
      set level $n
      break
    }
  }
  dict set branches $sram [list $head $path $level $launch_late $launch_early]
}

# Hang each branch on its net, measure, and move it one level up or down
# until it is 60 to 100 ps early at SS and 40 ps at FF, in at most six rounds.
proc hang_branch {head net} {
  set input [$head findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [[[net_driver $net] getInst] getLocation] x y
  $head setLocation $x $y
  $head setPlacementStatus PLACED
}

dict for {sram branch} $branches {
  lassign $branch head path level
  hang_branch $head [lindex $path $level]
}
proc branch_early {sram launch_late launch_early} {
  set pin [get_pins [$sram getName]/clk]
  return [list [expr {$launch_late - [pin_arrival $pin max]}] [expr {$launch_early - [pin_arrival $pin min]}]]
}

set early_report [open $reports/4_cts_sram_clock.rpt w]
puts $early_report [format "%-5s %-36s %5s %10s %10s %10s %10s" round sram level "launch SS" "early SS" "launch FF" "early FF"]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {sram branch} $branches {
    lassign $branch head path level launch_late launch_early
    lassign [branch_early $sram $launch_late $launch_early] early_slow early_fast
    puts $early_report [format "%-5d %-36s %5d %10.1f %10.1f %10.1f %10.1f" $round [$sram getName] $level \
      $launch_late $early_slow $launch_early $early_fast]
    set next $level
    if {($early_slow < 60.0 || $early_fast < 40.0) && $level < [llength $path] - 1} {
      incr next
    } elseif {$early_slow > 100.0 && $early_fast >= 40.0 && $level > 1} {
      incr next -1
    }
    if {$next != $level && $round < 5} {
      hang_branch $head [lindex $path $next]
      dict set branches $sram [lreplace $branch 2 2 $next]
      incr changed
    } elseif {$early_slow < 60.0 || $early_slow > 100.0 || $early_fast < 40.0} {
      utl::warn FLW 31 [format "%s clocked %.1f ps early at SS and %.1f ps at FF" \
        [$sram getName] $early_slow $early_fast]
    }
  }
  if {$changed == 0} {
    break
  }
}
close $early_report

# Port registers on both edges are balanced to the mean arrival of their clock,
# because the port budgets count from that mean. A register more than 15 ps
# early gets a delay buffer of its own on its clock pin, and one more than 15 ps
# late moves up to the input of its leaf buffer.
proc port_registers {} {
  set quiet {clk hclk rst_n hresetn scan_en test_mode scan_in*}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $quiet {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach object [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[sta::object_type $object] ne "Pin"} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $object] -filter "lib_pin_name == CLK"]
    if {$clock_pin ne ""} {
      lappend pins $clock_pin
    }
  }
  return [lsort -unique $pins]
}

set ports [port_registers]
utl::info FLW 32 "[llength $ports] port registers"
set balance_report [open $reports/4_cts_port_registers.rpt w]
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set moved 0
  foreach clock {clk hclk} {
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
    set mean [sta::time_sta_ui [expr {$sum / $count}]]
    foreach pin $ports {
      if {![dict exists $latencies $clock $pin]} {
        continue
      }
      set offset [expr {[sta::time_sta_ui [dict get $latencies $clock $pin slow]] - $mean}]
      puts $balance_report [format "round %d %-4s %-56s %8.1f" $round $clock [get_full_name $pin] $offset]
      set iterm [sta::sta_to_db_pin $pin]
      if {$offset < -15.0} {
        set name clock_balance_[incr balance_buffers]
        set buffer [odb::dbInst_create $block $balance_master $name]
        lassign [[$iterm getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        set leaf [odb::dbNet_create $block $name]
        $leaf setSigType CLOCK
        [$buffer findITerm Y] connect $leaf
        $iterm connect $leaf
        incr moved
      } elseif {$offset > 15.0} {
        set net [$iterm getNet]
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
        if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
          set parent [[[$driver getInst] findITerm A] getNet]
          $iterm disconnect
          $iterm connect $parent
          incr moved
        }
      }
    }
  }
  utl::info FLW 33 "balance round $round: $moved port registers moved"
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
close $balance_report

# Timing with the tree. The SDC is read again once, now that the registers'
# mean arrival is settled, and the port delays count from it.
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 >> $reports/4_cts_skew.rpt
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
report_stage_timing tree

# repair at both corners: hold in full at FF, setup bounded as at placement
set_placement_padding -global -left 0 -right 0
repair_timing -setup -repair_tns 5 -max_passes 3 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage_timing cts

save_stage 4_cts.odb

report_clock_skew -digits 1 >> $reports/4_cts_skew.rpt
report_design_area > $reports/4_cts_area.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/4_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $reports/4_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_timing.rpt
