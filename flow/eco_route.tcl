source [file dirname [info script]]/common.tcl

read_db $pnr_dir/5_eco.odb
set_routing_limits
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $pnr_dir/reports

# markers left by detailed routing
set markers $reports/5_route_drc.rpt
if {![file exists $markers]} {
  utl::error FLW 80 "$markers is missing"
}
set boxes {}
set reroute {}
set report [open $markers]
foreach line [split [read $report] "\n"] {
  if {[regexp {srcs:(.*)} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set reroute $name 1
        }
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {violation type} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 81 "unread line in $markers: $line"
  }
}
close $report
utl::info FLW 82 "[llength $boxes] routing markers, [dict size $reroute] nets named in them"

if {[llength $boxes] == 0} {
  save_stage 5_eco_route.odb
  return
}

# Every signal net with a shape on M1 to M4 within 1 um of a marker is routed
# again with the named nets, so that the router has room to move them.
set margin [expr {round(1.0 * $dbu)}]
set windows {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  lappend windows [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
    [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
}
proc in_window {x0 y0 x1 y1} {
  foreach window $::windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
      return 1
    }
  }
  return 0
}

# The other nets are held as routed. A worker that rips up a routed net needs
# access points on its pins, which the router does not find beside the net's
# own wires, and stops with DRT-1231. The held nets therefore become special
# for the route, with their shapes copied as special wires, so that the
# router treats them as fixed (run eco-hold-buffers).
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
set nearby 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set rects {}
  set vias {}
  set close [dict exists $reroute [$net getName]]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend vias [list $via [$point getX] [$point getY]]
        set level [expr {[[$via getBottomLayer] getRoutingLevel] + 1}]
      } else {
        lappend rects [list [$shape getTechLayer] {*}$corners]
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {!$close && $level <= 4 && [in_window {*}$corners]} {
        set close 1
        incr nearby
      }
    }
  }
  if {$close} {
    odb::dbWire_destroy $wire
    dict set reroute [$net getName] 1
    continue
  }
  $net clearGuides
  set special [odb::dbSWire_create $net ROUTED]
  foreach rect $rects {
    odb::dbSBox_create $special {*}$rect NONE
  }
  foreach via $vias {
    odb::dbSBox_create $special {*}$via NONE
  }
  $net setSpecial
  lappend held $net
}
utl::info FLW 83 "[dict size $reroute] nets to route again ($nearby beside the markers), [llength $held] held"

set_thread_count $::env(PNR_THREADS)
detailed_route -output_drc $reports/5_eco_route_drc.rpt -droute_end_iter $::env(PNR_ROUTE_ITERATIONS) -verbose 1

# held nets back to their own wires
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 84 "[$net getName] lost its wires"
  }
}
dict for {name unused} $reroute {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 85 "$name was not routed again"
  }
}

check_antennas -report_file $reports/5_eco_route_antennas.rpt

save_stage 5_eco_route.odb
write_def $pnr_dir/5_eco_route.def
