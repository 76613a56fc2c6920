# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, with its
# name, place and connections kept and SE on scan_en. The chains are stitched
# after global placement (flow/scan_stitch.tcl).

set block [ord::get_db_block]
set db [ord::get_db]

# flops by clock
set flops_by_clock {clk {} hclk {}}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops_by_clock $root]} {
    utl::error FLW 10 "flop [$inst getName] is clocked from '$root'"
  }
  dict lappend flops_by_clock $root [list $inst $drive $vt]
}

# swap each flop for its scan twin
set scan_enable [$block findNet scan_en]
foreach clock {clk hclk} {
  foreach entry [dict get $flops_by_clock $clock] {
    lassign $entry inst drive vt
    set name [$inst getName]
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
  }
  utl::info FLW 12 "$clock: [llength [dict get $flops_by_clock $clock]] scan flops"
}
