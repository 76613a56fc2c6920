source [file dirname [info script]]/common.tcl

# The routes of both passes are read back from the guides, so that the
# parasitics of clock and signal nets come from the same global route.
set ::clock_tree_built 1
open_stage 5_global_route_first.odb
set_routing_limits
set reports $pnr_dir/reports
set block [ord::get_db_block]
set_thread_count $::env(PNR_THREADS)
estimate_parasitics -global_routing
report_stage_timing global_route

# clock nets against their half-perimeter, longest detour first
proc report_clock_routes {file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # report_wire_length looks nets up by name and misses those with brackets
  # (STA-0361), so each net goes to its writer directly
  set table $file.txt
  grt::create_wl_report_file $table 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 1} {
      grt::report_net_wire_length $net 1 0 0 $table
    }
  }
  set rows {}
  set source [open $table]
  gets $source
  while {[gets $source line] >= 0} {
    set net NULL
    if {[regexp {^\S+\s+(\S+)\s+(\S+)} $line -> name routed]} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL" || ![string is double -strict $routed]} {
      utl::error FLW 42 "unreadable clock route line: $line"
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
    set hpwl [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
    lappend rows [list $name [llength [$net getITerms]] $hpwl $routed [expr {$routed / max($hpwl, 1.0)}]]
  }
  close $source
  set report [open $file w]
  puts $report [format "%-48s %5s %9s %9s %6s" net pins "hpwl um" "route um" ratio]
  foreach row [lsort -real -decreasing -index 4 $rows] {
    puts $report [format "%-48s %5d %9.1f %9.1f %6.2f" {*}$row]
  }
  close $report
}
report_clock_routes $reports/5_global_route_clock.rpt

# Repair on the global route's parasitics. Routed wires run well past the
# placement estimate beside the macros, and without this the routed design
# missed the slew limit on 2,618 pins. The tree's buffers and inverters are
# held in size and place, so that neither repair nor legalization undoes the
# tree's balance or reroutes its nets.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      dict set clock_cells $inst 1
    }
  }
}
set clock_cells [dict keys $clock_cells]
foreach inst $clock_cells {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}
set_placement_padding -global -left 0 -right 0
set congestion $reports/5_global_route_congestion.rpt

# The margins cover the routed wires' excess over the global route: on run
# full-pass-repair 502 pins passed here and missed 320 ps once extracted,
# the worst by 218 ps.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage_timing route_design

# Setup is repaired as at placement, and hold in full at both corners: the
# repair of slew and load speeds up paths that held at the clock tree. The
# worst hold of run full-pass-repair went from +0.9 ps here to -22.7 ps at FF
# once extracted, on scan hops into later gated branches, which the chain
# order now avoids. A margin of 25 ps to cover that loss everywhere put
# 15,427 endpoints under repair, at about 100 a minute, so the margin stays
# at 5 ps (run route-hold-margin).
#
# Setup repair removes no buffers here. A removed buffer joins two nets into
# one, which the incremental route then routes again among nets that keep
# their routes, and the worst slack jumped at every such removal (-258.6 to
# -436.7 ps in one step, run grt-buffer-removal).
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 5 -skip_last_gasp -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage_timing route_repair

# The last incremental route takes some nets around the crowded channels. The
# bank data select copies of bank 0 came back with 164 fF on a 1.46 ns slew,
# and setup fell from -175.1 to -357.6 ps (run full-pass-scan-order), so a
# second round repairs on that route and routes again.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -repair_tns 100 -max_passes 5 -skip_last_gasp -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
foreach inst $clock_cells {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing second_repair

# None of the incremental routes above allows congestion, so an overflow
# left by any of them stops the stage with GRT-0116. The first complete
# route of the previous session allows congestion, and these routes have to
# clear what it left. A congestion report, if the router wrote one, fails
# the stage as well.
if {[file exists $congestion]} {
  utl::error FLW 41 "global route overflow, see $congestion"
}
utl::info FLW 40 "global route has no overflow"

# ASAP7's technology LEF has no antenna rules, so this finds nothing to repair
# unless the kit changes.
check_antennas -report_file $reports/5_global_route_antennas.rpt

set timing $reports/5_global_route_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew -digits 1 >> $timing

save_stage 5_global_route.odb
