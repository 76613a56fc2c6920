# Chains by location, stitched on a globally placed database: the clk flops are
# cut into 15 vertical strips of equal count, and the hclk flops form chain 15.
# SDFH has only QN, so each chain inverts at every flop.
#
# Within a chain the flops of each clock gate run together, and the ungated
# flops come last. A gated branch is clocked later than the ungated tree (79 ps
# at FF in run full-pass-repair), so a hop from an ungated flop into a gated
# one missed hold, while a hop the other way gains hold margin. Each group
# runs south to north or back, in turn, ordered by its mean height.

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set scan_flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_flops $root]} {
    utl::error FLW 13 "scan flop [$inst getName] is clocked from '$root'"
  }
  dict lappend scan_flops $root [list $inst {*}[centre $inst]]
}

# the clock gate that drives a flop, or none
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc chain_order {entries} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [clock_gate [lindex $entry 0]] $entry
  }
  set gated {}
  foreach {gate members} $groups {
    if {$gate ne ""} {
      set total 0
      foreach entry $members {
        incr total [lindex $entry 2]
      }
      lappend gated [list [expr {$total / [llength $members]}] $members]
    }
  }
  set free {}
  if {[dict exists $groups ""]} {
    set free [dict get $groups ""]
  }
  set ordered {}
  set up 1
  foreach group [concat [lsort -integer -index 0 $gated] [list [list 0 $free]]] {
    set members [lsort -integer -index 2 [lindex $group 1]]
    if {!$up} {
      set members [lreverse $members]
    }
    set up [expr {!$up}]
    lappend ordered {*}[lmap entry $members {lindex $entry 0}]
  }
  return $ordered
}

set clk_flops [lsort -integer -index 1 [dict get $scan_flops clk]]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set strip [lrange $clk_flops [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]
  lappend chains [chain_order $strip]
}
lappend chains [chain_order [dict get $scan_flops hclk]]

# stitch: scan_in[n], then each flop's QN to the next SI, the last QN to scan_out[n]
set chain 0
foreach flops $chains {
  # a chain never ends on the first stage of a synchronizer
  set names [lmap flop $flops {$flop getName}]
  set last [lindex [lsearch -all -not -glob $names *sync.first*] end]
  set flops [concat [lreplace $flops $last $last] [lindex $flops $last]]
  set port [$block findBTerm scan_in\[$chain\]]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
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
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  utl::info FLW 11 "scan chain $chain: [llength $flops] flops"
  incr chain
}
