source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 4_cts.odb
set_routing_limits
set reports $pnr_dir/reports
set block [ord::get_db_block]
set_thread_count $::env(PNR_THREADS)

# Clock nets are routed first, alone, and the signal nets after them. Routed
# together, the congestion passes detoured clock nets three to four times
# their length (a 73 um branch in 287 um), which put 300 ps of skew into the
# tree and missed hold by as much. Each pass hides the other's nets as
# special nets, and their guides stay in the database. Pin access is left to
# the detailed router, because on this netlist it took over 25 minutes here.
set clock_nets {}
set signal_nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || [$net isSpecial]} {
    continue
  }
  if {$type eq "CLOCK"} {
    lappend clock_nets $net
  } else {
    lappend signal_nets $net
  }
}
utl::info FLW 43 "routing [llength $clock_nets] clock nets ahead of [llength $signal_nets] signal nets"

foreach net $signal_nets {
  $net setSpecial
}
global_route -allow_congestion
foreach net $signal_nets {
  $net clearSpecial
}

foreach net $clock_nets {
  $net setSpecial
}
set congestion $reports/5_global_route_congestion.rpt
file delete -force $congestion
# The worst tenth of the nets by slack take the layers of least resistance.
# Without it the result series port's wire to its compares, 200 um, ran 107 um
# on M2 and M3 and took 161 ps at SS.
global_route -congestion_iterations 15 -congestion_report_file $congestion -allow_congestion -verbose \
  -critical_nets_percentage 10 -resistance_aware
foreach net $clock_nets {
  $net clearSpecial
}

save_stage 5_global_route_first.odb
