# A clock gate whose registers spread over most of the core needs a tree of
# its own below it almost as deep as the whole clock tree, so its clock pin
# runs far ahead of its registers and its enable loses that time. Each write
# pool entry's 270 registers cover 227 by 183 um, and its gate's clock came
# 225 ps ahead of them (run full-pass-scan-order). Such a gate is copied once
# for every cluster of about 32 of its registers, and each copy is placed
# among its own cluster, so that its branch is as short as a small group's.
set split_span 300.0
set split_size 32
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc gate_loads {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point centers} {
  set best 0
  for {set k 1} {$k < [llength $centers]} {incr k} {
    if {[distance $point [lindex $centers $k]] < [distance $point [lindex $centers $best]]} {
      set best $k
    }
  }
  return $best
}

# k-means on the clock pins, seeded with the pin farthest from the centroid
# and then the pin farthest from every seed, so that a run repeats
proc clusters {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set centers {}
  set reference [list $middle]
  while {[llength $centers] < $count} {
    set far ""
    set far_distance -1
    foreach point $points {
      set near [lindex $reference [nearest $point $reference]]
      if {[distance $point $near] > $far_distance} {
        set far $point
        set far_distance [distance $point $near]
      }
    }
    lappend centers $far
    set reference $centers
  }

  for {set round 0} {$round < 50} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      set k [nearest $point $centers]
      lset members $k [concat [lindex $members $k] $index]
      incr index
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      set chosen [lindex $members $k]
      if {[llength $chosen] == 0} {
        lappend moved [lindex $centers $k]
        continue
      }
      set x [tcl::mathop::+ {*}[lmap i $chosen {lindex $points $i 0}]]
      set y [tcl::mathop::+ {*}[lmap i $chosen {lindex $points $i 1}]]
      lappend moved [list [expr {$x / [llength $chosen]}] [expr {$y / [llength $chosen]}]]
    }
    if {$moved eq $centers} {
      break
    }
    set centers $moved
  }
  return [list $centers $members]
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split_report [open $pnr_dir/reports/4_cts_gate_split.rpt w]
set copies 0
foreach gate $gates {
  set pins [gate_loads $gate]
  set points [lmap pin $pins {pin_location $pin}]
  set width [span $points]
  if {$width <= $split_span} {
    continue
  }
  foreach pin $pins {
    if {[[$pin getMTerm] getName] ne "CLK" || [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      utl::error FLW 44 "[$gate getName] drives [[$pin getInst] getName]/[[$pin getMTerm] getName], not a register clock"
    }
  }
  set count [expr {int(ceil([llength $pins] / double($split_size)))}]
  lassign [clusters $points $count] centers members
  puts $split_report [format "%-40s %4d registers over %5.1f um, %d clusters" \
    [$gate getName] [llength $pins] $width $count]

  set name [$gate getName]
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  for {set k 0} {$k < $count} {incr k} {
    set chosen [lindex $members $k]
    if {[llength $chosen] == 0} {
      continue
    }
    if {$k == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create [ord::get_db_block] [$gate getMaster] ${name}_part$k]
      set net [odb::dbNet_create [ord::get_db_block] [$gated_net getName]_part$k]
      $net setSigType [$gated_net getSigType]
      [$copy findITerm CLK] connect $clock_net
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
      [$copy findITerm GCLK] connect $net
      foreach i $chosen {
        set pin [lindex $pins $i]
        $pin disconnect
        $pin connect $net
      }
      incr copies
    }
    lassign [lindex $centers $k] x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    puts $split_report [format "  %-44s %4d registers over %5.1f um at %6.1f %6.1f" [$copy getName] [llength $chosen] \
      [span [lmap i $chosen {lindex $points $i}]] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
close $split_report
utl::info FLW 45 "$copies clock gate copies for wide gated groups"

# the enable now runs to every cluster and is buffered before the tree is built
if {$copies > 0} {
  estimate_parasitics -placement
  repair_design -verbose
}
