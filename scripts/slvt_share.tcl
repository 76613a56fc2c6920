# usage: openroad -exit scripts/slvt_share.tcl, with SLVT_SHARE_INPUT set to a database
# or a netlist (the LEF paths and DESIGN_TOP then come from the environment)

set input $::env(SLVT_SHARE_INPUT)
if {![file exists $input]} {
  utl::error FLW 70 "$input does not exist"
}
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  read_lef $::env(SRAM_LEF)
  read_verilog $input
  link_design $::env(DESIGN_TOP)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 71 "no block in $input"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Standard cells by threshold voltage, from the suffix of the ASAP7 name. Cells
# without a signal pin (taps, fill, decap) and macros are left out of the share.
set flavors {L LVT R RVT SL SLVT}
set count {}
set area {}
foreach name {LVT RVT SLVT physical} {
  dict set count $name 0
  dict set area $name 0.0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  set name [$master getName]
  if {!$signal} {
    set flavor physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    set flavor [dict get $flavors $suffix]
  } else {
    lappend unknown $name
    continue
  }
  dict incr count $flavor
  dict set area $flavor [expr {[dict get $area $flavor] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unknown] > 0} {
  utl::error FLW 72 "[llength $unknown] cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 9]"
}

set cells 0
set cell_area 0.0
foreach name {LVT RVT SLVT} {
  incr cells [dict get $count $name]
  set cell_area [expr {$cell_area + [dict get $area $name]}]
}
if {$cells == 0} {
  utl::error FLW 73 "no standard cells in $input"
}

puts [format "%-8s %8s %8s %10s %8s" flavor cells share area_um2 share]
foreach name {LVT RVT SLVT} {
  puts [format "%-8s %8d %7.1f%% %10.1f %7.1f%%" $name [dict get $count $name] \
    [expr {100.0 * [dict get $count $name] / $cells}] [dict get $area $name] \
    [expr {100.0 * [dict get $area $name] / $cell_area}]]
}
puts [format "%-8s %8d %8s %10.1f" total $cells "" $cell_area]
puts [format "%-8s %8d %8s %10.1f  (not counted)" physical [dict get $count physical] "" [dict get $area physical]]

# the bar applies to the count of cells; the area share is reported beside it
set limit 32.0
set share [expr {100.0 * [dict get $count SLVT] / $cells}]
set area_share [expr {100.0 * [dict get $area SLVT] / $cell_area}]
if {$share > $limit} {
  puts [format "slvt share FAILED: %.1f%% of cells (%.1f%% of area) are SLVT, above %.0f%%" $share $area_share $limit]
  exit 1
}
puts [format "slvt share passed: %.1f%% of cells (%.1f%% of area) are SLVT, at most %.0f%%" $share $area_share $limit]
