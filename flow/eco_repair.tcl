source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_arrivals.tcl

read_db $pnr_dir/5_route.odb
set block [ord::get_db_block]
set reports $pnr_dir/reports
set_thread_count $::env(PNR_THREADS)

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

# Repairs are judged on the extracted wires of the first detailed route.
# Nets that they change are estimated from placement until the second route.
set ::clock_tree_built 1
set_wire_parasitics
estimate_parasitics -placement
set spef $pnr_dir/5_route.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_sdc $::env(PNR_SDC)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_routing_limits
report_stage_timing routed
report_check_types -max_slew -violators > $reports/5_repair_slew_before.rpt

# placement, size and pins of every cell before the repairs
set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

# registers that a clock pin drives, through buffers and clock gates
proc clocked_registers {iterm} {
  set registers {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![$master isBlock] && [$inst findITerm Y] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc output_slack {inst} {
  set worst 1e9
  foreach output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {$slack ne ""} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Port registers are drawn to the mean arrival again on the extracted clock
# wires, by the tree stage's rule: a register more than 12 ps early at either
# corner gets delay buffers on its clock pin, about 18 ps at SS and 10 ps at
# FF each. No buffer takes a register beyond 18 ps after the mean, since the
# second route moved port registers up to 11 ps against the specification's
# 30 (runs full-pass-layers and full-pass-skew).
set delay_cell BUFx2_ASAP7_75t_L
set ports [port_registers]
set port_report [open $reports/5_repair_port_registers.rpt w]
set latencies [register_latencies]

# the clock gate that a clock pin hangs from, through buffers
proc clock_gate_above {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return NULL
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
}

# A clock gate with port registers more than 20 ps after the mean at either
# corner is hung one buffer up the tree, its clock pin joining the input net
# of the buffer that drives it, where its enable and every register that it
# clocks keep 10 ps of setup beyond that buffer's delay at SS. Hold repair
# below then sees the earlier launch. In run full-pass-layers
# lane 0's output registers, all behind one gate, lay up to 36 ps late after
# the first route with 400 ps of setup to spare. Repair stops on a net
# changed outside it (EST-0104) until the parasitics are estimated and read
# again, so the moves come first.
set late_gates {}
foreach clock {clk hclk} {
  foreach corner {slow fast} {
    set mean_arrival($clock,$corner) [mean [lmap {pin corners} [dict get $latencies $clock] {dict get $corners $corner}]]
  }
  foreach pin $ports {
    if {![dict exists $latencies $clock $pin]} {
      continue
    }
    if {[dict get $latencies $clock $pin slow] - $mean_arrival($clock,slow) > 20.0
        || [dict get $latencies $clock $pin fast] - $mean_arrival($clock,fast) > 20.0} {
      set gate [clock_gate_above [sta::sta_to_db_pin $pin]]
      if {$gate ne "NULL"} {
        dict set late_gates $gate $clock
      }
    }
  }
}
set moved 0
set gate_moves {}
dict for {gate clock} $late_gates {
  set clock_iterm [$gate findITerm CLK]
  set driver NULL
  foreach other [[$clock_iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set above [pin_latency [get_pins [$buffer getName]/A]]
  set here [pin_latency [get_pins [$gate getName]/CLK]]
  set step_slow [expr {[dict get $here slow] - [dict get $above slow]}]
  set step_fast [expr {[dict get $here fast] - [dict get $above fast]}]
  set worst [get_property [get_pins [$gate getName]/ENA] slack_max]
  set hold 1e9
  set registers [clocked_registers [$gate findITerm GCLK]]
  foreach register $registers {
    if {[[$register getMaster] isBlock]} {
      set worst -1e9
    }
    foreach data {D SI} {
      set pin [get_pins -quiet [$register getName]/$data]
      if {$pin ne ""} {
        set slack [get_property $pin slack_max]
        if {$slack ne ""} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
    foreach output [get_pins -of_objects [get_cells [$register getName]] -filter "direction == output"] {
      set slack [get_property $output slack_min]
      if {$slack ne ""} {
        set hold [expr {min($hold, $slack)}]
      }
    }
  }
  set verdict kept
  if {$worst - $step_slow >= 10.0} {
    lappend gate_moves $clock_iterm [$input getNet]
    set verdict moved
    incr moved
  }
  puts $port_report [format "gate %-56s %s above %s  %6.1f %6.1f ps  %4d registers  setup %6.1f  hold %6.1f" \
    [$gate getName] $verdict [$buffer getName] $step_slow $step_fast [llength $registers] $worst $hold]
}
foreach {clock_iterm net} $gate_moves {
  $clock_iterm disconnect
  $clock_iterm connect $net
}
if {$moved > 0} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set latencies [register_latencies]
}
utl::info FLW 94 "$moved of [dict size $late_gates] clock gates with late port registers hung one buffer up"

set inserted 0
set offsets {}
foreach clock {clk hclk} {
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean [lmap {pin corners} [dict get $latencies $clock] {dict get $corners $corner}]]
  }
  foreach pin $ports {
    if {![dict exists $latencies $clock $pin]} {
      continue
    }
    set slow [expr {[dict get $latencies $clock $pin slow] - [dict get $means slow]}]
    set fast [expr {[dict get $latencies $clock $pin fast] - [dict get $means fast]}]
    puts $port_report [format "%-4s %-56s %7.1f %7.1f" $clock [get_full_name $pin] $slow $fast]
    set count 0
    while {($slow < -12.0 || $fast < -12.0) && $slow + 18.0 < 18.0 && $fast + 10.0 < 18.0} {
      set slow [expr {$slow + 18.0}]
      set fast [expr {$fast + 10.0}]
      incr count
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name clock_port_delay \
        -net_name clock_port_delay
      incr inserted
    }
    dict set offsets [get_full_name $pin] [list $slow $fast]
  }
}

# A port register that misses setup takes further delay buffers on its clock
# pin while it stays within 18 ps of the mean at both corners and its own
# outputs keep 10 ps of setup slack. Each buffer moves the capture edge about
# 17 ps at SS once derated, and the launch from the register about 19 ps.
set skewed 0
foreach pin $ports {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set data [get_pins -quiet [get_full_name $cell]/D]
  if {![dict exists $offsets $name] || $data eq ""} {
    continue
  }
  lassign [dict get $offsets $name] slow fast
  set capture [get_property $data slack_max]
  if {$capture eq "" || $capture >= 0.0} {
    continue
  }
  set launch 1e9
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {$slack ne ""} {
      set launch [expr {min($launch, $slack)}]
    }
  }
  set count 0
  while {$capture + 17.0 * $count < 0.0 && $slow + 18.0 * ($count + 1) < 18.0
         && $fast + 10.0 * ($count + 1) < 18.0 && $launch - 19.0 * ($count + 1) >= 10.0} {
    incr count
  }
  if {$count > 0} {
    puts $port_report [format "setup %-56s %7.1f %7.1f  slack %6.1f launch %6.1f  %d buffers" \
      $name $slow $fast $capture $launch $count]
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name clock_setup_delay \
      -net_name clock_setup_delay
    incr skewed
  }
}
close $port_report
utl::info FLW 90 "$skewed clock delay buffers at port registers for setup"

# Other registers and clock gates that come within 10 ps of missing setup
# take delay buffers on their clock pin too, up to 20 ps of slack, as long as
# every register that they clock keeps 10 ps of setup on its outputs. A clock
# gate moves all of its registers. In run full-pass-layers the pool's entry
# gates were clocked some 130 ps ahead of their registers and missed by 31 ps
# after the second route, which lost 32 ps on the wires that setup repair had
# changed, so the clock takes the first share here. Srams and the registers
# that launch their inputs stay with the srams' lead windows.
set port_pins {}
foreach pin $ports {
  dict set port_pins [get_full_name $pin] 1
}

# registers that launch each sram's inputs
set srams {}
set sram_launch {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set launch {}
  set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
  foreach object [get_fanin -to $inputs -startpoints_only -flat] {
    if {[sta::object_type $object] eq "Pin" && [get_property $object lib_pin_name] eq "CLK"} {
      lappend launch $object
      dict set sram_launch [get_full_name $object] 1
    }
  }
  dict set srams $sram $launch
}

# The path ends are read before any other timing query, which frees them.
# Paths between the clocks are timed without clock latency and left out.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 10.0] {
  set launch_clock [get_property $path_end startpoint_clock]
  set capture_clock [get_property $path_end endpoint_clock]
  if {$launch_clock ne "" && $capture_clock ne ""
      && [get_property $launch_clock name] eq [get_property $capture_clock name]} {
    lappend endpoints [get_property $path_end endpoint] [get_property $path_end slack]
  }
}
set skew_report [open $reports/5_repair_setup_skew.rpt w]
set moves {}
foreach {endpoint capture} $endpoints {
  if {[string first / [get_full_name $endpoint]] < 0} {
    continue
  }
  set cell [get_cells -of_objects $endpoint]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set clock_name [get_full_name $clock_pin]
  if {[dict exists $port_pins $clock_name] || [dict exists $moves $clock_name]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [clocked_registers [$inst findITerm GCLK]]
  } else {
    set registers [list $inst]
  }
  set launch 1e9
  foreach register $registers {
    set pin [get_pins -quiet [$register getName]/CLK]
    if {[[$register getMaster] isBlock] || $pin eq ""
        || [dict exists $sram_launch [get_full_name $pin]]} {
      set launch -1e9
      break
    }
    set launch [expr {min($launch, [output_slack $register])}]
  }
  set count 0
  while {$count < 4 && $capture + 17.0 * $count < 20.0 && $launch - 19.0 * ($count + 1) >= 10.0} {
    incr count
  }
  if {$count > 0} {
    dict set moves $clock_name [list $clock_pin $count]
    puts $skew_report [format "%-64s slack %6.1f  %4d registers launch %6.1f  %d buffers" \
      $clock_name $capture [llength $registers] $launch $count]
  }
}
set skewed 0
dict for {clock_name move} $moves {
  lassign $move clock_pin count
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -buffer_name clock_setup_delay \
      -net_name clock_setup_delay
    incr skewed
  }
}
close $skew_report
utl::info FLW 91 "$skewed clock delay buffers at [dict size $moves] registers and clock gates for setup"
foreach clock {clk hclk} {
  set count 0
  foreach pin $ports {
    if {[dict exists $latencies $clock $pin]} {
      incr count
    }
  }
  utl::info FLW 89 "$count port registers on $clock"
}
utl::info FLW 85 "$inserted clock delay buffers at port registers"

# Each sram's lead over the registers that launch its inputs is brought back
# inside its window (the tree stage's file) by delay buffers ahead of its
# clock buffer, keeping 10 ps at SS and 5 ps at FF inside the window's ends for the
# second route, and 10 ps of setup on the read data. In run full-pass-layers
# the leads grew by 25 to 45 ps from the tree to the final route.
source [file dirname [info script]]/../scripts/sram_lead_window.tcl
set lead_report [open $reports/5_repair_sram_clock.rpt w]
set trimmed 0
dict for {sram launch} $srams {
  set key [string map {\\ ""} [$sram getName]]
  if {![dict exists $sram_lead_window $key slow] || ![dict exists $sram_lead_window $key fast]} {
    utl::warn FLW 92 "no lead window for $key"
    continue
  }
  set clock_pin [get_pins [$sram getName]/clk]
  set sram_time [pin_latency $clock_pin]

  # ahead of the buffer beside the clock pin, which holds the pin's slew
  set trim_pin $clock_pin
  foreach other [[[$sram findITerm clk] getNet] getITerms] {
    if {[$other isOutputSignal] && [[$other getInst] findITerm A] ne "NULL"} {
      set trim_pin [get_pins [[$other getInst] getName]/A]
    }
  }
  foreach corner {slow fast} {
    set times [lmap pin $launch {dict get [pin_latency $pin] $corner}]
    set first($corner) [expr {[tcl::mathfunc::min {*}$times] - [dict get $sram_time $corner]}]
    set last($corner) [expr {[tcl::mathfunc::max {*}$times] - [dict get $sram_time $corner]}]
    lassign [dict get $sram_lead_window $key $corner] least($corner) most($corner)
  }
  set read [output_slack $sram]
  set count 0
  while {$count < 4 && ($last(slow) - 18.0 * $count > $most(slow) - 10.0 || $last(fast) - 10.0 * $count > $most(fast) - 5.0)
         && $first(slow) - 18.0 * ($count + 1) >= $least(slow) + 10.0 && $first(fast) - 10.0 * ($count + 1) >= $least(fast) + 5.0
         && $read - 19.0 * ($count + 1) >= 10.0} {
    incr count
  }
  puts $lead_report [format "%-32s SS %6.1f to %6.1f in %6.1f to %6.1f  FF %6.1f to %6.1f in %6.1f to %6.1f  read %6.1f  %d buffers" \
    $key $first(slow) $last(slow) $least(slow) $most(slow) $first(fast) $last(fast) $least(fast) $most(fast) $read $count]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins $trim_pin -buffer_name clock_sram_delay \
      -net_name clock_sram_delay
    incr trimmed
  }
}
close $lead_report
utl::info FLW 93 "$trimmed clock delay buffers at srams for their lead windows"

# The port delays count from the register nearest the mean clock arrival,
# chosen when the SDC is read, and the clock moves above can shift that very
# register. In run full-pass-ahb-ready three delay buffers ahead of the pool's
# entry 0 gate put it 57 ps late, so every input path looked 57 ps worse and
# every output path 57 ps better than sign-off sees them. The SDC is read
# again so that they count from the mean of the moved tree.
read_sdc $::env(PNR_SDC)
report_stage_timing clock_moves

# slew, then setup, then hold, as after the global route. Slew keeps 20%
# below the limit, since the second route lays the nets again: at 10% one
# scan input of run full-pass-layers ended at 322.7 ps against 320.
repair_design -slew_margin 20 -verbose

# repair_design leaves some register outputs on long routed nets over the
# limit (SDFHx1 into 24 fF). Each net that still misses it gets a buffer at
# its driver.
set violators $reports/5_repair_slew.rpt
report_check_types -max_slew -violators > $violators
set source [open $violators]
set nets {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
  } elseif {[string match *VIOLATED* $line]} {
    utl::error FLW 75 "unreadable slew line: $line"
  }
}
close $source
set count 0
foreach name [dict keys $nets] {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -buffer_name slew_buffer \
    -net_name slew_buffer
  incr count
}
utl::info FLW 74 "$count nets buffered at their driver for slew"
report_stage_timing repair_slew

# The second route lays every wire afresh, so setup and hold keep margins
# for its differences. In run full-pass-reroute the worst setup lost 10.9 ps
# from this stage's estimate to the second route's extraction, and hold
# 3.5 ps; hold lost 10.5 ps at FF in run full-pass-skew and 15.1 ps in run
# full-pass-crossing.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5 -skip_last_gasp \
  -skip_buffer_removal -verbose
report_stage_timing repair_setup
repair_timing -hold -hold_margin 16 -verbose

# Hold repair can leave a few endpoints (RSZ-0064). Each gets a buffer
# ahead of its pin, up to three deep.
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path_end endpoint]
    if {[string first / [get_full_name $pin]] >= 0} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_pin \
      -net_name hold_pin
  }
  utl::info FLW 88 "hold round $round: [llength $pins] endpoints buffered"
  if {[llength $pins] == 0} {
    break
  }
}
report_stage_timing repair_hold

# Only new and resized cells may move: every other cell is locked while the
# placer legalizes, and takes its own status back afterwards.
set changed 0
foreach inst [$block getInsts] {
  if {![dict exists $placed $inst] || [lindex [dict get $placed $inst] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst]} {
    $inst setPlacementStatus [lindex [dict get $placed $inst] 4]
  }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_repair_congestion.rpt
utl::info FLW 86 "$changed cells new or resized"
report_stage_timing repair_placed

# Every signal wire is removed, and the second detailed route lays them all
# from the global route's guides. Routing only the changed nets among the
# others as routed stopped on pins without access points, or did not
# converge with the others held. The first route's access points go too,
# since the router fails as it writes its own over them.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
utl::info FLW 87 "$removed nets to route again"
save_stage 5_repair.odb
