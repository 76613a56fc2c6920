source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 5_netlist_eco.odb
set_routing_limits
set reports $pnr_dir/reports

set_thread_count $::env(PNR_THREADS)
detailed_route -output_drc $reports/5_reroute_drc.rpt -droute_end_iter $::env(PNR_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/5_reroute_antennas.rpt

save_stage 5_reroute.odb
write_def $pnr_dir/5_reroute.def
