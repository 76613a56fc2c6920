set design $::env(DESIGN_TOP)
set pnr_dir $::env(PNR_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $pnr_dir/reports

# fixed thread count, so that placement repeats run to run
set_thread_count 4

# The flow leaves scan_en and test_mode free, so that repair buffers the scan
# enable and fixes hold on the shift paths too. Sign-off times each mode with
# its own case analysis.
set ::test_ports_free 1

# libraries: slow for setup, fast for hold; the sram has one typical view for both
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# The sram's single view serves both corners. OpenSTA takes a library once by
# name, so the fast corner reads a run-time copy under another name.
read_liberty -corner slow $::env(SRAM_LIB)
set sram_name $::env(SRAM_NAME)
set sram_fast_lib $pnr_dir/${sram_name}_fast.lib
set source [open $::env(SRAM_LIB)]
set text [read $source]
close $source
set copy [open $sram_fast_lib w]
puts -nonewline $copy [string map [list "library($sram_name)" "library(${sram_name}_fast)"] $text]
close $copy
read_liberty -corner fast $sram_fast_lib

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

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  read_lef $::env(SRAM_LEF)
}

# Once the tree is built, the SDC counts port delays from the mean clock
# arrival at the registers, so the wires are estimated before it is read.
proc open_stage {checkpoint} {
  read_db $::pnr_dir/$checkpoint
  set_wire_parasitics
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_sdc $::env(PNR_SDC)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {checkpoint} {
  write_db $::pnr_dir/$checkpoint
}

# Worst and total slack for setup and hold at each corner, one line a stage in
# reports/timing.txt, so that the run record can follow a stage to the next.
proc report_stage_timing {stage} {
  set line [format "%-12s" $stage]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {min_max check} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      append line [format " %s_%s %.1f ps %.1f ns" $corner $check $worst [expr {$total / 1000.0}]]
    }
  }
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  append line " hold_buffers $hold_buffers"
  utl::info FLW 20 $line
  set summary [open $::pnr_dir/reports/timing.txt a]
  puts $summary $line
  close $summary
}

# Layer values are the platform's correlated ones. Clock nets are estimated on
# M5, where the tree is routed, instead of the platform's average of 51 ohm/um.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# routing: M1 to M7, signals from M2, clock trunks from M4
proc set_routing_limits {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Global placement spreads cells to 60% in every bin, which leaves the lanes
# room for repair and clock buffers. A netlist too large for the outline
# raises the target just above its utilization, with a warning.
proc placement_density {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set utilization [expr {$cells / $free}]
  utl::info FLW 2 [format "standard cells fill %.1f%% of the core left by the macros" \
    [expr {100.0 * $utilization}]]
  if {$utilization > 0.55} {
    utl::warn FLW 3 "placement density raised from 0.60 to [format %.2f [expr {$utilization + 0.05}]]"
    return [expr {$utilization + 0.05}]
  }
  return 0.60
}
