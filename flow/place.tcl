source [file dirname [info script]]/common.tcl

open_stage 2_pdn.odb
set_routing_limits
set reports $pnr_dir/reports

# ports get their own buffers, so port timing does not depend on where the logic lands
buffer_ports -inputs -outputs

# Global placement. Its timing-driven buffering stays virtual, because a buffer
# added inside a lane during placement belongs to no fence and would be pulled
# out of it.
global_placement -timing_driven -keep_resize_below_overflow 0 -max_phi_coef 1.03 \
  -density [placement_density] -pad_left 1 -pad_right 1
estimate_parasitics -placement

# electrical repair
set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
  dict set existing $inst 1
}
repair_design -verbose

# A repair buffer joins a lane's fence when every older cell on its nets is in
# that lane, so that legalization keeps it inside.
foreach inst [$block getInsts] {
  if {[dict exists $existing $inst]} {
    continue
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[dict exists $existing [$other getInst]]} {
        lappend groups [[$other getInst] getGroup]
      }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && $groups ne "NULL"} {
    $groups addInst $inst
  }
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

# Static drop estimate at the slow corner, with each sram at 3 mW and the
# default activity of the power analysis. Sign-off measures it from the
# workload's activity.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner slow
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $reports/3_place_ir_$net.csv
}

# congestion by a quick global route, not kept
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/3_place_congestion.rpt

