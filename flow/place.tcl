source [file dirname [info script]]/common.tcl

open_stage 2_pdn.odb
set_routing_limits
set reports $pnr_dir/reports

# Buffers from synthesis go, since repair after placement would take each of
# them out again, and ports get their own buffers so that port timing does not
# depend on where the logic lands.
remove_buffers
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -density [placement_density] -pad_left 1 -pad_right 1
estimate_parasitics -placement

# electrical repair and legalization
repair_design -verbose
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

# congestion by a quick global route, not kept
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/3_place_congestion.rpt

