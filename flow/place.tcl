source [file dirname [info script]]/common.tcl

open_stage 2_pdn.odb
set_routing_limits
set reports $pnr_dir/reports

# ports get their own buffers, so port timing does not depend on where the logic lands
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

# congestion by a quick global route, not kept
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
report_global_route_summary
