source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 5_global_route.odb
set_routing_limits
set reports $pnr_dir/reports

# Detailed routing takes the most time and memory of the flow. The thread
# count is a setting of its own, so the result repeats on any machine.
set_thread_count $::env(PNR_THREADS)
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(PNR_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/5_route_antennas.rpt

save_stage 5_route.odb
write_def $pnr_dir/5_route.def
