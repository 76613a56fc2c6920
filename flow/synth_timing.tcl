foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SYNTH_SDC)

# no wires yet, so every figure here is a lower bound on the placed delay
report_tns
report_wns
report_worst_slack -min

# worst setup slack and failing endpoints by unit, from the first part of the instance path
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint ./] 0]
  set slack [get_property $path slack]
  dict incr failing $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
puts "unit failing_endpoints worst_slack_ps"
foreach unit [lsort [dict keys $worst]] {
  puts [format "%s %d %.0f" $unit [dict get $failing $unit] [dict get $worst $unit]]
}

report_checks -path_delay max -group_path_count 3 -digits 0
