set design $::env(DESIGN_TOP)
set pnr_dir $::env(PNR_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $pnr_dir/reports

# fixed thread count, so that placement repeats run to run
set_thread_count 4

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

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  read_lef $::env(SRAM_LEF)
}

proc open_stage {checkpoint} {
  read_db $::pnr_dir/$checkpoint
  read_sdc $::env(PNR_SDC)
  set_wire_parasitics
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {checkpoint} {
  write_db $::pnr_dir/$checkpoint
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
