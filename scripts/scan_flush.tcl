# usage: openroad -exit scripts/scan_flush.tcl, with SCAN_FLUSH_DB set to a database with
# stitched chains and SCAN_FLUSH_DIR to the folder for chains.txt and netlist.v

read_db $::env(SCAN_FLUSH_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 60 "no block in $::env(SCAN_FLUSH_DB)"
}
set out_dir $::env(SCAN_FLUSH_DIR)
file mkdir $out_dir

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

# Scan inputs and scan_out ports that a net reaches through buffers and inverters,
# each with the number of inverters on the way. Other loads are functional.
proc scan_loads {net} {
  set loads {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend loads [list $iterm $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] $inversions
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# chains from scan_in[n] to scan_out[n], 0 to 14 on clk and 15 on hclk
set chains [open $out_dir/chains.txt w]
set failures 0
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::warn FLW 61 "chain $chain: scan_in\[$chain\] is missing or unconnected"
    incr failures
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set clocks {}
  set end ""
  while {$length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] load path_inversions
    incr inversions $path_inversions
    if {[string match "*BTerm*" $load]} {
      set end [$load getName]
      break
    }
    set flop [$load getInst]
    dict incr clocks [clock_root [$flop findITerm CLK]]
    incr length
    incr inversions
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "unconnected QN of [$flop getName]"
      break
    }
  }
  set clock [lindex [dict keys $clocks] 0]
  set expected [expr {$chain < 15 ? "clk" : "hclk"}]
  if {$end ne "scan_out\[$chain\]" || $length == 0 || [dict size $clocks] != 1 || $clock ne $expected} {
    utl::warn FLW 62 "chain $chain: $length flops on clocks {$clocks}, ends at '$end'"
    incr failures
    continue
  }
  puts $chains "$chain $length [expr {$inversions % 2}] $clock"
  utl::info FLW 63 "chain $chain: $length flops on $clock, $inversions inversions"
  incr chained $length
}
close $chains
if {$chained != $scan_flops} {
  utl::warn FLW 64 "$chained of $scan_flops scan flops are in chains"
  incr failures
}
if {$failures > 0} {
  utl::error FLW 65 "$failures faults in the scan chains of the database"
}

# netlist without the cells that have no signal pin (taps, fill, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
utl::info FLW 66 "$chained scan flops in 16 chains; netlist written to $out_dir/netlist.v"
