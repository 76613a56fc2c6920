# usage: openroad -exit scripts/frozen_outline.tcl, with OUTLINE_DB set to a placed database
# (scan inserted, before the clock tree)

read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# placed standard cells and macros, measured as scripts/check_floorplan.tcl measures utilization
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$macros != 8 || $cell_area <= 0.0} {
  puts "FAIL  outline: found $macros macros and $cell_area um2 of standard cells"
  exit 1
}

# core at 48% of the area left by the macros, 3:2, width on the placement site and
# height on whole rows; the die adds the 1.08 um margin of the floorplan on each side
set utilization 0.48
set core_area [expr {$cell_area / $utilization + $macro_area}]
set site_width 0.054
set row_height 0.270
set height [expr {ceil(sqrt($core_area / 1.5) / $row_height) * $row_height}]
set width [expr {ceil(1.5 * $height / $site_width) * $site_width}]
set margin 1.08
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um (%.0f um2), utilization %.1f%%" $width $height \
  [expr {$width * $height}] [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]
puts [format "die %.3f x %.3f um, die_area_um2 %.0f" $die_width $die_height \
  [expr {$die_width * $die_height}]]
