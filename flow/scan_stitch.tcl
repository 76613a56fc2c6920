# Chains by location, stitched on a globally placed database: the clk flops are
# cut into 15 vertical strips of equal count, each strip runs south to north,
# and the hclk flops form chain 15. SDFH has only QN, so each chain inverts at
# every flop.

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

set clk_flops [lsort -integer -index 1 [dict get $scan_flops clk]]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set strip [lrange $clk_flops [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]
  lappend chains [lmap entry [lsort -integer -index 2 $strip] {lindex $entry 0}]
}
lappend chains [lmap entry [lsort -integer -index 2 [dict get $scan_flops hclk]] {lindex $entry 0}]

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
