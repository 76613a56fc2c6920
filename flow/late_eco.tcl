source [file dirname [info script]]/common.tcl

# Late ECO: threshold voltage swaps on the routed database of the ECO stage,
# timed on that stage's extraction. Each swap keeps the cell's footprint and
# pins, so every wire stays as routed and no detailed route runs here; the
# changes of cells and connections are made before the second route
# (flow/netlist_eco.tcl).
set ::clock_tree_built 1
open_stage 5_eco.odb
set reports $pnr_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]

# A delay buffer of the clock tree stage shares its name with the net that
# it drives. A parasitics reader then takes that net's inner nodes (NAME:1)
# for pins of the cell and drops them, so such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 50 "$renamed nets renamed apart from their driving cells"

# The database as the stage starts from it, with only those nets renamed, is
# the start of sign-off's frozen check: a netlist written from the ECO
# stage's database does not load in Yosys, where a net and a cell may not
# share a name.
save_stage 5_eco_named.odb

# Timing on the ECO stage's extraction, whose wires these are. Extracting
# in this session would re-encode the wires of the database that it saves
# (see flow/eco.tcl).
set spef $pnr_dir/5_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(PNR_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage_timing late_eco_start
set result_ports [get_ports {reprice_res_valid reprice_res_series[*]}]
report_checks -path_delay max -scenes slow -through $result_ports -format end -group_path_count 20 \
  -endpoint_path_count 1 -digits 1 > $reports/5_late_eco_before.rpt

# Cells on result input paths within 10 ps of failing move to SLVT, which
# keeps their footprints, chosen on the extracted wires before any other
# change.
set clocked {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clocked [$iterm getInst] 1
    }
  }
}
proc swap_to_slvt {path_ends} {
  set cells {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] >= 0} {
        dict set cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
      }
    }
  }
  set swapped {}
  foreach inst [dict keys $cells] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::clocked $inst] || [regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*)_(L|R)$} $master -> base]} {
      continue
    }
    if {![$inst swapMaster [$::db findMaster ${base}_SL]]} {
      utl::error FLW 102 "[$inst getName] does not swap to ${base}_SL"
    }
    dict set swapped $inst $master
  }
  return $swapped
}
set swapped [swap_to_slvt [find_timing_paths -path_delay max -scenes slow -through $result_ports \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 10.0]]
utl::info FLW 100 "[dict size $swapped] cells on result input paths moved to SLVT"

# Paths inside the block that the ECO stage's swaps left within 3 ps of
# failing at SS take SLVT too, as a margin for the finishing stage's
# extraction, which can differ from the ECO stage's by a few picoseconds (in
# run ahb-reset-eco, whose late ECO stage also routed new cells, an arbiter
# path at +0.2 ps before the stage missed by 0.3 ps after it). A swapped
# cell on a path that then misses hold at FF goes back.
set margin [swap_to_slvt [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 3.0]]
set restored 0
set holding {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0} {
      dict set holding [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
}
foreach inst [dict keys $holding] {
  if {[dict exists $margin $inst]} {
    $inst swapMaster [$db findMaster [dict get $margin $inst]]
    dict unset margin $inst
    incr restored
  }
}
utl::info FLW 106 "[dict size $margin] cells on paths within 3 ps at SS moved to SLVT, $restored restored for hold"
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  utl::error FLW 91 "no driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A result input register left within 3 ps of failing at SS takes its
# clock later: the repair stage's BUFx2 delay buffers on its clock pin move
# from LVT to RVT one at a time, from the register up, until its input has
# 8 ps of setup. Footprints and wires stay. Each buffer adds about 5 ps at
# SS, and the fewest are taken because port registers must stay within
# 30 ps of the mean clock arrival. A register whose own paths then keep
# less than 10 ps of setup at SS, or whose data input less than 12 ps of
# hold at FF, takes its buffers back.
proc setup_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  return [get_property $path_end slack]
}
set skewed 0
set close {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -through $result_ports \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 3.0] {
  lappend close [get_full_name [get_property $path_end endpoint]]
}
foreach endpoint $close {
  set data_pin [get_pins $endpoint]
  set reg [sta::sta_to_db_inst [get_cells -of_objects $data_pin]]
  set name [get_full_name [get_cells -of_objects $data_pin]]
  set chain {}
  set clock_pin [$reg findITerm CLK]
  while {1} {
    set net [$clock_pin getNet]
    if {[llength [$net getITerms]] != 2} {
      break
    }
    set delay [[driver_of $clock_pin] getInst]
    if {[[$delay getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
      break
    }
    lappend chain $delay
    set clock_pin [$delay findITerm A]
  }
  set before [setup_slack $data_pin]
  set taken {}
  foreach delay $chain {
    $delay swapMaster [$db findMaster BUFx2_ASAP7_75t_R]
    lappend taken $delay
    if {[setup_slack $data_pin] >= 8.0} {
      break
    }
  }
  if {[llength $taken] == 0} {
    continue
  }
  set own [lindex [find_timing_paths -path_delay max -scenes slow -from [get_pins $name/CLK]] 0]
  set own [expr {$own eq "" ? -1e9 : [get_property $own slack]}]
  set hold [lindex [find_timing_paths -path_delay min -scenes fast -to $data_pin] 0]
  set hold [expr {$hold eq "" ? -1e9 : [get_property $hold slack]}]
  if {$own < 10.0 || $hold < 12.0} {
    foreach delay $taken {
      $delay swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
    }
    utl::info FLW 108 "$name keeps its clock"
    continue
  }
  incr skewed
  utl::info FLW 109 [format "%s takes its clock later through %d of %d delay buffers at RVT, setup %.1f to %.1f ps" \
    $name [llength $taken] [llength $chain] $before [setup_slack $data_pin]]
}
utl::info FLW 107 "$skewed result input registers take their clocks later"

report_checks -path_delay max -scenes slow -through $result_ports -format end -group_path_count 20 \
  -endpoint_path_count 1 -digits 1 > $reports/5_late_eco_after.rpt
report_stage_timing late_eco

save_stage 5_late_eco.odb
