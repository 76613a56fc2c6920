source [file dirname [info script]]/common.tcl

open_stage 2_pdn.odb
set_routing_limits
set reports $pnr_dir/reports
set block [ord::get_db_block]

# Global placement, wirelength-driven. The timing-driven mode rebuffers the
# whole netlist virtually at each of its timing iterations, which took over 35
# minutes an iteration on this netlist, and repair follows anyway.
global_placement -max_phi_coef 1.03 -density [placement_density] -pad_left 1 -pad_right 1
report_stage_timing global

# The reprice result port's two ready registers, and the gates between
# reprice_res_valid and them, move beside the port's pins. Global placement
# puts them with the pool and sequencer state that feeds them, about 230 um
# west of the pins, where the valid's path in and the ready's path out are
# mostly buffered wire across the core, and both missed their 485 ps budgets
# by a few ps routed (run clean-checkout). Beside the pins the state's paths
# cross the core instead. They have the whole cycle, and most of their delay
# is in gates, which the repair and ECO stages can size and swap. Half way,
# both kinds were left at about 45 ps as placed, which routing takes most
# of, and the repair stages do not work on paths with positive slack.
set sequential {}
foreach cell [all_registers] {
  dict set sequential [sta::sta_to_db_inst $cell] 1
}

proc combinational {inst sequential} {
  return [expr {![dict exists $sequential $inst] && ![[$inst getMaster] isBlock]}]
}

set from_valid {}
set nets [list [[$block findBTerm reprice_res_valid] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [combinational $inst $sequential] && ![dict exists $from_valid $inst]} {
        dict set from_valid $inst 1
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
  }
  set nets $next
}

set ready_group {}
set inputs {}
foreach name {arbiter.ready_q_reg arbiter.reprice_res_ready_reg} {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    utl::error FLW 14 "no register $name"
  }
  lappend ready_group $register
  lappend inputs [$register findITerm D]
}
while {[llength $inputs] > 0} {
  set next {}
  foreach input $inputs {
    foreach iterm [[$input getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $from_valid $inst] && [lsearch -exact $ready_group $inst] < 0} {
        lappend ready_group $inst
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend next $pin
          }
        }
      }
    }
  }
  set inputs $next
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ready_x [expr {[[$block getCoreArea] xMax] - 4 * $dbu}]
set ready_y 0
foreach port {reprice_res_valid reprice_res_ready} {
  set box [[$block findBTerm $port] getBBox]
  incr ready_y [expr {([$box yMin] + [$box yMax]) / 4}]
}
foreach inst $ready_group {
  $inst setLocation $ready_x $ready_y
}
utl::info FLW 15 [format "%d cells of the result port's ready moved to (%.1f, %.1f): %s" [llength $ready_group] \
  [expr {$ready_x / double($dbu)}] [expr {$ready_y / double($dbu)}] [lmap inst $ready_group {$inst getName}]]

# scan chains by location, then port buffers, so that the scan ports get theirs
source [file dirname [info script]]/scan_stitch.tcl
buffer_ports -inputs -outputs
estimate_parasitics -placement

# electrical repair
repair_design -verbose
report_stage_timing design

# Setup repair on every failing endpoint, at most five passes on each. The
# last gasp is left out, since it sizes cell by cell over the whole netlist.
repair_timing -setup -repair_tns 100 -max_passes 5 -skip_last_gasp -verbose

# The lane fences shape global placement only. Legalization inside them
# failed twice on this netlist (DPL-0036 on 803 repair buffers that had to
# leave a fence, then DPL-0017 on a lane cell once the buffers had joined the
# fences), so they are removed before it, and the lanes keep the shape that
# global placement gave them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# legalization
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
report_stage_timing place

save_stage 3_place.odb
write_def $pnr_dir/3_place.def

# placed timing at the slow corner
report_design_area
report_design_area > $reports/3_place_area.rpt
set timing $reports/3_place_timing.rpt
report_tns -digits 1 > $timing
report_wns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# worst setup slack by register, bit indices folded, so that a failing pipeline
# stage shows by its register names
set worst {}
set failing {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20 || [get_property $pin lib_pin_name] ni {D SI}} {
    continue
  }
  regsub -all {\\?\[[0-9]+\\?\]} [get_full_name $pin] {} register
  regsub {_reg/.*$} $register {} register
  if {![dict exists $worst $register] || $slack < [dict get $worst $register]} {
    dict set worst $register $slack
  }
  if {$slack < 0} {
    dict incr failing $register
  }
}
set stages [open $reports/3_place_registers.rpt w]
puts $stages [format "%-64s %10s %8s" register "slack ps" failing]
foreach {register slack} [lsort -stride 2 -index 1 -real $worst] {
  set count [expr {[dict exists $failing $register] ? [dict get $failing $register] : 0}]
  puts $stages [format "%-64s %10.1f %8d" $register $slack $count]
}
close $stages
