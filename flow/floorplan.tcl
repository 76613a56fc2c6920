source [file dirname [info script]]/common.tcl

read_physical_views
read_verilog $::env(LAYOUT_NETLIST)
link_design $design
read_sdc $::env(PNR_SDC)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline, set in mk/pnr.mk until the rtl is frozen
set core_width $::env(PNR_CORE_WIDTH)
set core_height $::env(PNR_CORE_HEIGHT)
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_limits

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# macros by bank and half, from their instance paths (bank[b].store.sram<h>.macro)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)
      && [regexp {bank\\?\[(\d)\\?\].*sram(\d)} [$inst getName] -> bank half]} {
    dict set srams $bank,$half $inst
  }
}
if {[dict size $srams] != 8} {
  utl::error FLW 1 "found [dict size $srams] of the 8 srams"
}

# Sram columns from west to east. Each column gives the gap before it, the
# side that its pins face, and its macro as bank, record half and edge. Banks 0
# and 1 stand in the west half and banks 2 and 3 in the east half, so no north
# and south macro share a column at any core height. Each group forms two pairs
# whose pins face a shared 12 um channel, and each channel opens towards the
# lane that sits in the group's pocket, below the north group and above the
# south group. The groups stand flush with the core's west and east edges:
# logic beside a group, outside it, reached its channels only by wires across
# the macros, where M6 is the only free horizontal layer. The rotator and the
# pool sit in the full-height strip between the groups, where the read data of
# all four banks meet.
set sram_columns {
  0.0 east {0 0 north}
  12.0 west {1 0 north}
  0.0 east {0 1 north}
  12.0 west {1 1 north}
  strip east {2 0 south}
  12.0 west {3 0 south}
  0.0 east {2 1 south}
  12.0 west {3 1 south}
}

# rd_out sits at the low end of the pin edge in R0, so north macros keep R0 or
# MY and south macros are flipped (MX, R180), which puts the read data at the
# channel's open end
set orientation {north,west R0 north,east MY south,west MX south,east R180}

set sram_width 16.72
set sram_height 84.0
set core_x1 [expr {[$core xMax] / double($dbu)}]
set used 0.0
foreach {gap side macro} $sram_columns {
  if {$gap ne "strip"} {
    set used [expr {$used + $gap + $sram_width}]
  } else {
    set used [expr {$used + $sram_width}]
  }
}
set strip [expr {$core_x1 - $core_x0 - $used}]
if {$strip < 24.0} {
  utl::error FLW 5 [format "the core leaves a %.1f um strip between the sram groups" $strip]
}
set x $core_x0
set channels {}
set previous {}
foreach {gap side macro} $sram_columns {
  set x [expr {$x + ($gap eq "strip" ? $strip : $gap)}]
  lassign $macro bank half edge
  # pins on the M4 tracks, every 48 nm from the die's origin
  if {$edge eq "north"} {
    set y [expr {floor(($core_y1 - $sram_height) / 0.048) * 0.048}]
  } else {
    set y $core_y0
  }
  set inst [dict get $srams $bank,$half]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orientation $edge,$side]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend placed($edge) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  if {$side eq "west" && [lindex $previous 0] eq "east"} {
    lappend channels $edge [lindex $previous 1] [$box xMin]
  }
  set previous [list $side [$box xMax]]
  set x [expr {$x + $sram_width}]
}

# M3 stays 0.1 um off the macros' side edges. On the first M3 track beside a
# macro, the via of an M2 jog leaves its M2 enclosure 15 nm from the macro's
# M2 obstruction (18 nm needed), which is the one router marker that runs
# full-pass-layers and full-pass-crossing kept beside bank 1's second SRAM.
set m3 [$tech findLayer M3]
set band [expr {round(0.1 * $dbu)}]
dict for {key inst} $srams {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m3 [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $m3 [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]
}

# keep-outs: rows are cut around every macro, wider on the pin side
set halo_x 2.16
set halo_y 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ties, one per load
foreach {cell pin} [concat $::env(TIE_HI_CELL) $::env(TIE_LO_CELL)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$pin
}

source [file dirname [info script]]/scan_swap.tcl

# units of the gates
# Synthesis names only the registers by unit. Each gate takes the unit of the
# nearest register that its output reaches, searched backwards from all
# registers at once.
set unit {}
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    regsub {^([^.]*)\..*$} [string map {\\ {}} [$inst getName]] {\1} name
    dict set unit $inst $name
    lappend frontier $inst
  }
}
set visited {}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set name [dict get $unit $inst]
    foreach input [$inst getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || [dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach driver [$net getITerms] {
        set gate [$driver getInst]
        if {[$driver isOutputSignal] && ![dict exists $unit $gate]} {
          dict set unit $gate $name
          lappend next $gate
        }
      }
    }
  }
  set frontier $next
}

# Lane fences: lane 0 in the pocket below the north group, lane 1 in the one
# above the south group, each wide enough that its cells, with the one-site
# padding of global placement on both sides, fill 60% of it. Lane 0 ends at
# the height of the south group's top and lane 1 starts at the north group's
# bottom, so the two fences share no row and may overlap in x. The band
# between them is open across the core, and every channel opens onto it.
# Lane 0 starts 40 um from the west edge, which keeps the sequencer, the
# intake, the table and the AHB side beside their pins. Lane 1 ends at the queue's region, which takes the east edge above the
# south group, beside the result ports. The queue region also holds the lanes'
# registered copies of their results for the queue, so that the compare and
# match paths stay inside it. Every fence stops 2 um short of the other fences
# and of the macros. Clock and repair buffers join no fence.
set gap 2.0
set fill 0.60
set west_margin 40.0
set queue_width 34.0
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach edge {north south} {
  set xs [lmap {x0 y0 x1 y1} $placed($edge) {list $x0 $x1}]
  set ys [lmap {x0 y0 x1 y1} $placed($edge) {list $y0 $y1}]
  set bounds($edge) [lmap value [list \
      [tcl::mathfunc::min {*}[concat {*}$xs]] [tcl::mathfunc::min {*}[concat {*}$ys]] \
      [tcl::mathfunc::max {*}[concat {*}$xs]] [tcl::mathfunc::max {*}[concat {*}$ys]]] {
    expr {$value / double($dbu)}
  }]
}
lassign $bounds(north) north_x0 north_y0 north_x1
lassign $bounds(south) south_x0 - south_x1 south_y1

# the lanes' copies for the queue and the east ports' reset synchronizer
# count as queue cells
dict for {inst name} $unit {
  if {([string match {lane*} $name]
       && [string match {*.queue_*} [string map {\\ {}} [$inst getName]]])
      || $name eq "port_reset"} {
    dict set unit $inst queue
  }
}

set fence_area {lane[0] 0.0 lane[1] 0.0 queue 0.0 sequencer 0.0}
dict for {inst name} $unit {
  if {[dict exists $fence_area $name]} {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu) + 2 * $site_width}]
    dict set fence_area $name [expr {[dict get $fence_area $name] + $width * [$master getHeight] / double($dbu)}]
  }
}
set lane0_height [expr {$south_y1 - $core_y0}]
set lane1_height [expr {$core_y1 - $north_y0}]
set lane0_x0 [expr {$core_x0 + $west_margin}]
set lane1_x1 [expr {$core_x1 - $queue_width - $gap}]
set lane0_width [expr {[dict get $fence_area lane\[0\]] / $fill / $lane0_height}]
set lane1_width [expr {[dict get $fence_area lane\[1\]] / $fill / $lane1_height}]
if {$lane0_x0 + $lane0_width > $south_x0 - $gap || $lane1_x1 - $lane1_width < $north_x1 + $gap} {
  utl::error FLW 6 [format "lane fences of %.1f and %.1f um do not fit beside the macro groups" \
    $lane0_width $lane1_width]
}
# The sequencer's fence takes the west margin below the first channel's
# mouth, beside the table whose count and base start its longest paths.
# Left unfenced it spread through the north group's channels and across the
# macro between them. The fence is filled to 50% only, because the placer
# counts the pins' density into it as well.
set mouth 8.0
set sequencer_fill 0.50
set sequencer_x1 [expr {$lane0_x0 - $gap}]
set sequencer_y1 [expr {$north_y0 - $mouth}]
set sequencer_height [expr {[dict get $fence_area sequencer] / $sequencer_fill / ($sequencer_x1 - $core_x0)}]
set fences [list \
  sequencer [list $core_x0 [expr {$sequencer_y1 - $sequencer_height}] $sequencer_x1 $sequencer_y1] \
  {lane[0]} [list $lane0_x0 $core_y0 [expr {$lane0_x0 + $lane0_width}] $south_y1] \
  {lane[1]} [list [expr {$lane1_x1 - $lane1_width}] $north_y0 $lane1_x1 $core_y1] \
  queue [list [expr {$core_x1 - $queue_width}] [expr {$south_y1 + $gap}] $core_x1 $core_y1]]
foreach {owner box} $fences {
  set name [string map {[ {} ] {}} $owner]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  dict for {inst unit_name} $unit {
    if {$unit_name eq $owner} {
      $group addInst $inst
      incr members
    }
  }
  lassign $box x0 y0 x1 y1
  utl::info FLW 4 [format "%s: %d cells, %.0f um2 with padding, fenced in %.1f %.1f %.1f %.1f (%.0f um2)" \
    $name $members [dict get $fence_area $owner] $x0 $y0 $x1 $y1 [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

# The compute reset synchronizer stands at the centre of the open band. Its
# output forces tick_ready on the west edge and the result and request ports
# on the east edge low, and beside the reset pin the east ports missed their
# budget by the wire across the core.
set band_x [expr {($core_x0 + $core_x1) / 2.0}]
set band_y [expr {($south_y1 + $north_y0) / 2.0}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set row_y [expr {$core_y0 + floor(($band_y - $core_y0) / $row_height) * $row_height}]
set row_orient R0
foreach row [$block getRows] {
  lassign [$row getOrigin] - origin_y
  if {$origin_y == round($row_y * $dbu)} {
    set row_orient [$row getOrient]
  }
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] <= round($row_y * $dbu) && [$box yMax] > round($row_y * $dbu)} {
    lappend taken [$box xMin] [$box xMax]
  }
}
set x $band_x
foreach stage {first second} {
  set inst [$block findInst "core_reset.$stage"]
  if {$inst eq "NULL"} {
    utl::error FLW 7 "no instance core_reset.$stage"
  }
  set width [[$inst getMaster] getWidth]
  # step east past the taps
  while 1 {
    set x0 [expr {round(($core_x0 + round(($x - $core_x0) / $site_width) * $site_width) * $dbu)}]
    set clear 1
    foreach {left right} $taken {
      if {$x0 < $right && $x0 + $width > $left} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
    set x [expr {$x + $site_width}]
  }
  $inst setOrient $row_orient
  $inst setLocation $x0 [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend taken $x0 [expr {$x0 + $width}]
  set x [expr {$x + 2.0}]
}

# Soft blockages at the channel mouths keep the lanes from crowding the
# 266-pin edges, so that the bank registers and the read data get out.
foreach {edge x0 x1} $channels {
  set x0 [expr {$x0 / double($dbu)}]
  set x1 [expr {$x1 / double($dbu)}]
  if {$edge eq "north"} {
    set box [list $x0 [expr {$north_y0 - $mouth}] $x1 $north_y0]
  } else {
    set box [list $x0 $south_y1 $x1 [expr {$south_y1 + $mouth}]]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

# No cell stands south-east of the north group's corner, 4 to 11 um below it.
# The band's wires turn north there beside the macros, over the stacked vias
# of a VDD and VSS strap pair, and every routed run but one left its router
# markers (M2 shorts, M3 spacing to VSS) inside this box.
set box [list $north_x1 [expr {$north_y0 - 11.0}] [expr {$north_x1 + 7.0}] [expr {$north_y0 - 4.0}]]
odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]
utl::info FLW 8 [format "placement blockage %.2f %.2f %.2f %.2f" {*}$box]

# rough placement for the pins
global_placement -skip_io -density [placement_density]

# Pins: ticks, AHB, clocks, resets and scan on the west edge below the north
# group, result ports on the east edge above the south group. Beside a group
# the macros block M1 to M4, and the pins' wires would cross it on M6.
set west_ports {clk rst_n hclk hresetn scan_en test_mode scan_in* scan_out*
  tick_* hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}
set east_ports {theo_* reprice_*}
set_io_pin_constraint -region [format "left:%.2f-%.2f" $core_y0 [expr {$north_y0 - $gap}]] \
  -pin_names [get_ports $west_ports]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$south_y1 + $gap}] $core_y1] \
  -pin_names [get_ports $east_ports]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 2_floorplan.odb
