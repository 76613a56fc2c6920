# Scan insertion on a globally placed database: every DFFHQN becomes the SDFH of
# the same drive and threshold voltage, and the flops are stitched into 16 chains
# by location, 15 on clk and one on hclk. SDFH has only QN, so each chain inverts
# at every flop.

set block [ord::get_db_block]
set db [ord::get_db]

# the clock port that a clock pin hangs from, through buffers and clock gates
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

# flops by clock
set chains_by_clock {clk {} hclk {}}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chains_by_clock $root]} {
    utl::error FLW 10 "flop [$inst getName] is clocked from '$root'"
  }
  dict lappend chains_by_clock $root [list $inst $drive $vt]
}

# swap each flop for its scan twin, keeping name, place and connections
set scan_enable [$block findNet scan_en]
set swapped {clk {} hclk {}}
foreach clock {clk hclk} {
  foreach entry [dict get $chains_by_clock $clock] {
    lassign $entry inst drive vt
    set name [$inst getName]
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    dict lappend swapped $clock $scan
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains by location: the clk flops are cut into 15 vertical strips of equal
# count, each strip runs south to north, and hclk has the last chain.
set clk_flops [lsort -integer -index 1 [lmap inst [dict get $swapped clk] {
  list $inst {*}[centre $inst]
}]]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set strip [lrange $clk_flops [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]
  lappend chains [lmap entry [lsort -integer -index 2 $strip] {lindex $entry 0}]
}
set hclk_flops [lmap inst [dict get $swapped hclk] {list $inst {*}[centre $inst]}]
lappend chains [lmap entry [lsort -integer -index 2 $hclk_flops] {lindex $entry 0}]

# stitch: scan_in[n], then each flop's QN to the next SI, the last QN to scan_out[n]
set chain 0
foreach flops $chains {
  # a chain never ends on the first stage of a synchronizer
  set names [lmap flop $flops {$flop getName}]
  set last [lindex [lsearch -all -not -glob $names *sync.first*] end]
  set flops [concat [lreplace $flops $last $last] [lindex $flops $last]]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # the port moves from its tie onto the last flop's output net
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  $port connect $previous
  foreach iterm [$old getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $old
  utl::info FLW 11 "scan chain $chain: [llength $flops] flops"
  incr chain
}
