# usage: openroad -exit scripts/clock_report.tcl, with CLOCK_REPORT_DB set to a database
# after the clock tree, CLOCK_REPORT_CORNER to slow or fast, CLOCK_REPORT_SDC to the
# functional constraints, CLOCK_REPORT_WINDOW to the sram lead windows and the
# library lists of settings.mk in the environment; CLOCK_REPORT_SPEF, when set,
# replaces the wire estimate

set corner $::env(CLOCK_REPORT_CORNER)
set database $::env(CLOCK_REPORT_DB)
set window_file $::env(CLOCK_REPORT_WINDOW)
if {$corner ni {slow fast}} {
  utl::error FLW 80 "corner '$corner' is neither slow nor fast"
}
foreach file [list $database $window_file] {
  if {![file exists $file]} {
    utl::error FLW 81 "$file does not exist"
  }
}
source $window_file

# One corner a session, so that no arrival mixes the two. The sram has one
# typical view, read at both corners.
suppress_message STA 1212
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_db $database
set block [ord::get_db_block]

# A clock port that drives registers, clock gates or macros directly has no tree.
set missing {}
foreach clock {clk hclk} {
  set net [[$block findBTerm $clock] getNet]
  set direct 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      incr direct
    }
  }
  puts "$clock: port net drives $buffers buffers and $direct other cells"
  if {$direct > 0 || $buffers == 0} {
    lappend missing $clock
  }
}
if {[llength $missing] > 0} {
  puts "clock report FAILED at $corner: no clock tree for [join $missing { and }] in $database"
  exit 1
}

# functional mode with propagated clocks and the flow's wire values
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set wires "parasitics from $::env(CLOCK_REPORT_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "parasitics estimated from placement"
}
read_sdc $::env(CLOCK_REPORT_SDC)
puts "corner $corner, $wires"

# The arrival of a clock pin is taken midway between its early and late arrival,
# as the port budgets take the mean.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin {cell} {
  return [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
}

set failures 0
set unclocked 0
set means {}
set arrivals {}
set clock_of {}
puts [format "%-5s %9s %8s %8s %8s %8s   (ps)" clock registers min mean max skew]
foreach clock {clk hclk} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    dict set arrivals [get_full_name $pin] $time
    dict set clock_of [get_full_name $pin] $clock
    lappend values $time
  }
  if {[llength $values] == 0} {
    puts "$clock reaches no register"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-5s %9d %8.1f %8.1f %8.1f %8.1f" $clock [llength $values] $low $mean $high [expr {$high - $low}]]
}
if {$unclocked > 0} {
  puts "$unclocked register clock pins have no clock arrival"
  incr failures
}

# registers on port paths; clocks, resets and the test ports are left out
set quiet {clk hclk rst_n hresetn scan_en test_mode scan_in*}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $quiet {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_pins {}
foreach object [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]] {
  if {![string match *_p_Pin $object]} {
    continue
  }
  foreach pin [clock_pin [get_cells -of_objects $object]] {
    dict set port_pins [get_full_name $pin] 1
  }
}

# spread of the port registers around their clock's mean arrival
set spread_limit 30.0
foreach clock {clk hclk} {
  if {![dict exists $means $clock]} {
    continue
  }
  set offsets {}
  set worst_pin ""
  set worst 0.0
  foreach name [dict keys $port_pins] {
    if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} {
      continue
    }
    set offset [expr {[dict get $arrivals $name] - [dict get $means $clock]}]
    lappend offsets $offset
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_pin $name
    }
  }
  if {[llength $offsets] == 0} {
    puts "$clock: no port register found"
    incr failures
    continue
  }
  set verdict [expr {abs($worst) <= $spread_limit ? "pass" : "FAIL"}]
  puts [format "%-5s port registers %5d  from %+7.1f to %+7.1f around the mean  worst %s  %s (within %.0f)" \
    $clock [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    $worst_pin $verdict $spread_limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# Each sram's clock pin against the registers that launch its inputs, held to
# its own window at this corner: the lead against the earliest register at
# least the window's first figure, against the latest at most its second.
set windowed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram [string map {\\ ""} [$inst getName]]
  if {![dict exists $sram_lead_window $sram $corner]} {
    puts "$sram: no lead window at $corner in $window_file"
    incr failures
    continue
  }
  dict set windowed $sram 1
  set window [dict get $sram_lead_window $sram $corner]
  lassign $window lead_least lead_most
  if {[llength $window] != 2 || ![string is double -strict $lead_least] || ![string is double -strict $lead_most]
      || $lead_least > $lead_most} {
    puts "$sram: lead window at $corner is not two ascending figures: $window"
    incr failures
    continue
  }
  set cell [get_cells [$inst getName]]
  set sram_pin [clock_pin $cell]
  set sram_time [expr {$sram_pin eq "" ? "" : [arrival $sram_pin]}]
  if {$sram_time eq ""} {
    puts "$sram: clock pin has no clock arrival"
    incr failures
    continue
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
  set launch {}
  foreach object [get_fanin -to $inputs -startpoints_only -flat] {
    if {![string match *_p_Pin $object]} {
      continue
    }
    foreach pin [clock_pin [get_cells -of_objects $object]] {
      set name [get_full_name $pin]
      if {[dict exists $arrivals $name]} {
        lappend launch [dict get $arrivals $name]
      }
    }
  }
  if {[llength $launch] == 0} {
    puts "$sram: no register launches its inputs"
    incr failures
    continue
  }
  set earliest [tcl::mathfunc::min {*}$launch]
  set latest [tcl::mathfunc::max {*}$launch]
  set lead_first [expr {$earliest - $sram_time}]
  set lead_last [expr {$latest - $sram_time}]
  set verdict pass
  if {$lead_first < $lead_least || $lead_last > $lead_most} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-28s clock %6.1f  launch %3d registers %6.1f to %6.1f  lead %5.1f to %5.1f  window %5.1f to %5.1f  %s" \
    $sram $sram_time [llength $launch] $earliest $latest $lead_first $lead_last $lead_least $lead_most $verdict]
}
foreach sram [dict keys $sram_lead_window] {
  if {![dict exists $windowed $sram]} {
    puts "$sram: lead window in $window_file names no macro of the design"
    incr failures
  }
}

if {$failures > 0} {
  puts "clock report FAILED at $corner: $failures items"
  exit 1
}
puts "clock report passed at $corner"
