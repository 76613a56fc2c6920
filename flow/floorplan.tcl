source [file dirname [info script]]/common.tcl

read_physical_views
read_verilog $::env(SYNTH_NETLIST)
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

# sram columns from west to east
# Each column gives the gap before it, the side that its pins face, and its
# macros as bank, record half and edge.
set sram_columns {
  30.0 east {{0 0 north} {2 0 south}}
  16.0 west {{1 0 north} {3 0 south}}
  100.0 east {{0 1 north} {2 1 south}}
  16.0 west {{1 1 north} {3 1 south}}
}

# rd_out sits at the low end of the pin edge in R0, so north macros keep R0 or
# MY and south macros are flipped (MX, R180) to put their read data at y = 84
set orientation {north,west R0 north,east MY south,west MX south,east R180}

set sram_width 16.72
set sram_height 84.0
set x $core_x0
foreach {gap side column} $sram_columns {
  set x [expr {$x + $gap}]
  foreach macro $column {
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
  }
  set x [expr {$x + $sram_width}]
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
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set name [dict get $unit $inst]
    foreach input [$inst getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL"} {
        continue
      }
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

# Lane fences. The lanes hold most of the logic, lane 1 over the north macro
# row and lane 0 over the south one. Between them a band across the middle
# holds the rotator, the pool and the bank registers, where the read data of
# both rows meet, and the control logic and the queue keep the west and east
# flanks. Repair and clock buffers belong to no fence and use the band and
# the flanks.
set core_x1 [expr {[$core xMax] / double($dbu)}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set band 24.0
set flank 30.0
set fences [list \
  lane0 [list [expr {$core_x0 + $flank}] $core_y0 [expr {$core_x1 - $flank}] [expr {$middle - $band}]] \
  lane1 [list [expr {$core_x0 + $flank}] [expr {$middle + $band}] [expr {$core_x1 - $flank}] $core_y1]]
foreach {lane box} $fences {
  set region [odb::dbRegion_create $block $lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $lane]
  set members 0
  set owner "lane\[[string index $lane end]\]"
  dict for {inst name} $unit {
    if {$name eq $owner} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 4 "$lane: $members cells fenced in [join $box { }]"
}

# rough placement for the scan chains and the pins
global_placement -skip_io -density [placement_density]
source [file dirname [info script]]/scan.tcl

# pins: ticks, AHB, clocks, resets and scan on the west edge, result ports on the east
set west_ports {clk rst_n hclk hresetn scan_en test_mode scan_in* scan_out*
  tick_* hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}
set east_ports {theo_* reprice_*}
set_io_pin_constraint -region left:* -pin_names [get_ports $west_ports]
set_io_pin_constraint -region right:* -pin_names [get_ports $east_ports]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 2_floorplan.odb
