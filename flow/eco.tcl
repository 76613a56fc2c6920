source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 5_reroute.odb
set reports $pnr_dir/reports
set block [ord::get_db_block]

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

# extracted timing of the routed design, read as in the finishing stage
set spef $pnr_dir/5_eco_routed.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(PNR_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage_timing eco_routed

# Setup repair by threshold voltage only: data cells on the failing paths at
# SS move to SLVT. The kit's LVT, RVT and SLVT cells share footprints and
# pins, so every wire stays as routed and the extracted parasitics stay
# valid. Cells on clock nets (buffers, gates, registers) are left alone.
set db [ord::get_db]
set clocked {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clocked [$iterm getInst] 1
    }
  }
}

proc failing_cells {path_delay scene} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      dict set cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $cells]
}

set original {}
for {set round 0} {$round < 4} {incr round} {
  set count 0
  foreach inst [failing_cells max slow] {
    set master [[$inst getMaster] getName]
    if {[dict exists $clocked $inst] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
      continue
    }
    set target [$db findMaster ${base}SL]
    if {$target eq "NULL"} {
      continue
    }
    if {![dict exists $original $inst]} {
      dict set original $inst [$inst getMaster]
    }
    $inst swapMaster $target
    incr count
  }
  utl::info FLW 66 "threshold round $round: $count cells to SLVT"
  if {$count == 0} {
    break
  }
}

# a swapped cell on a path that now misses hold at FF goes back
set restored 0
foreach inst [failing_cells min fast] {
  if {[dict exists $original $inst]} {
    $inst swapMaster [dict get $original $inst]
    dict unset original $inst
    incr restored
  }
}
utl::info FLW 67 "[dict size $original] cells left at SLVT, $restored restored for hold"
report_stage_timing eco

# Extraction re-encodes every routed wire and drops the router's patches, so
# this session's database is not saved. The swaps are listed, and a second
# session applies them to the routed database as it was.
set swaps [open $reports/5_eco_swaps.txt w]
foreach inst [lsort [dict keys $original]] {
  puts $swaps "[$inst getName] [[$inst getMaster] getName]"
}
close $swaps
