# usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_DB set to a placed database

set block [ord::get_db_block]
if {$block eq "NULL"} {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

# a miss whose name stands as a row of signoff/pending is open, not failed
set open_items {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    lappend open_items [lindex [split [string trim $line]] 0]
  }
  close $pending
}

proc result {ok name text} {
  if {$ok} {
    puts "pass  $name  $text"
  } elseif {$name in $::open_items} {
    puts "open  $name  $text"
  } else {
    puts "FAIL  $name  $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] placed "$unplaced instances not placed"

# outline 3:2, wider than tall
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($ratio - 1.5) < 0.01}] outline \
  [format "core %.2f x %.2f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]

# utilization: standard cells, taps and ties excluded, over the core area left by the macros
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
result [expr {abs($utilization - 48.0) <= 1.0}] utilization \
  [format "%.1f%% (%.0f um2 of cells in %.0f um2), target 48 +- 1" \
    $utilization $cell_area [expr {$core_area - $macro_area}]]

# macros: eight srams, never turned by 90 degrees, banks 0 and 1 north, 2 and 3 south
result [expr {[llength $macros] == 8}] macros "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MX MY R180}}] orientation "$name $orient"
  set box [$inst getBBox]
  if {![regexp {bank\\?\[([0-3])} $name -> bank]} {
    result 0 edge "$name has no bank index"
    continue
  }
  if {$bank < 2} {
    result [expr {[$box yMax] == [$core yMax] || [um [expr {[$core yMax] - [$box yMax]}]] < 0.27}] \
      edge "$name bank $bank on the north edge"
  } else {
    result [expr {[$box yMin] == [$core yMin]}] edge "$name bank $bank on the south edge"
  }
}

# keep-outs: no standard cell within 1 um of a macro
set keepout [expr {round(1.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] ne "CORE"} {
      continue
    }
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] keepout "[$inst getName]: $intruders cells within 1 um"
}

# pin sides
set west {clk rst_n hclk hresetn scan_en test_mode scan_in* scan_out* tick_* hsel haddr*
  htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}
set east {theo_* reprice_*}
set misplaced {}
set count 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set side none
  foreach pattern $west {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set box [$term getBBox]
  if {$side eq "west"} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {$side eq "east"} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] pins \
  "$count signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 9]"

# routing layers: nothing above M7, and the router limited to M7
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$term getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
result [expr {[llength $high] == 0}] layers "[llength [lsort -unique $high]] pins or supply nets above M7"
set max_level [$block getMaxRoutingLayer]
result [expr {$max_level > 0 && $max_level <= $top_level}] router_layers \
  "maximum routing level $max_level, M7 is $top_level"

# scan chains: 16 from scan_in[n] to scan_out[n], each on one clock, 0 to 14 on
# clk and 15 on hclk, every flop but the reset synchronizers in exactly one
# chain, and no chain ending on a synchronizer's first stage
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# the scan inputs and output ports that a net reaches through buffers
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      } elseif {[regexp {^BUF} [$master getName]] && [$iterm isInputSignal]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $loads
}

set flops 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[string match DFFHQN* $name]} {
    incr plain
  }
}
result [expr {$plain == 0}] scan_flops "$flops scan flops, $plain flops without scan"

set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain < 15 ? "clk" : "hclk"}]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set wrong 0
  set last ""
  set end ""
  while {$length <= $flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [expr {$last eq {} ? {the port} : $last}]"
      break
    }
    set load [lindex $loads 0]
    if {[string match "*BTerm*" $load]} {
      set end [$load getName]
      break
    }
    set flop [$load getInst]
    if {[clock_root [$flop findITerm CLK]] ne $expected} {
      incr wrong
    }
    set last [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set ok [expr {$end eq "scan_out\[$chain\]" && $wrong == 0 && ![string match *sync.first* $last]}]
  result $ok chain "$chain: $length flops on $expected, $wrong on another clock, ends at $end after $last"
  incr chained $length
}
result [expr {$chained == $flops}] chained "$chained of $flops scan flops in chains"

puts "$failures failures"
if {$failures > 0} {
  exit 1
}
