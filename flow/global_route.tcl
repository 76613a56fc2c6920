source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 4_cts.odb
set_routing_limits
set reports $pnr_dir/reports

# Global route on M2 to M7. Pin access is left to the detailed router,
# because on this netlist it took over 25 minutes here.
set_thread_count $::env(PNR_THREADS)
set congestion $reports/5_global_route_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 15 -congestion_report_file $congestion -allow_congestion -verbose

# The stage fails on any overflow, because detailed routing is judged only on
# a clean global route. PNR_ALLOW_OVERFLOW=1 lets a pass go on to detailed
# routing anyway, to see every class of violation behind the overflow.
set overflow 0
set edges 0
if {[file exists $congestion]} {
  set report [open $congestion]
  foreach line [split [read $report] "\n"] {
    if {[regexp {overflow:\s*(\d+)} $line -> value]} {
      incr overflow $value
      incr edges
    }
  }
  close $report
}
utl::info FLW 40 "global route overflow $overflow on $edges congested gcell edges"

# ASAP7's technology LEF has no antenna rules, so this finds nothing to repair
# unless the kit changes.
check_antennas -report_file $reports/5_global_route_antennas.rpt

estimate_parasitics -global_routing
report_stage_timing global_route
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/5_global_route_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $reports/5_global_route_timing.rpt

save_stage 5_global_route.odb

if {$overflow > 0 && !$::env(PNR_ALLOW_OVERFLOW)} {
  file rename -force $pnr_dir/5_global_route.odb $pnr_dir/5_global_route_overflow.odb
  utl::error FLW 41 "global route overflow $overflow; 5_global_route_overflow.odb holds the route"
}
