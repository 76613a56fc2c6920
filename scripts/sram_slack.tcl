# usage: openroad -exit scripts/sram_slack.tcl, with SRAM_SLACK_DB and SRAM_SLACK_SPEF set
# to a routed database and its parasitics, SRAM_SLACK_WINDOW to the lead window file to
# write, SRAM_SLACK_RUN to the name of the run, and the variables of flow/common.tcl in
# the environment

if {![info exists ::env(SRAM_SLACK_RUN)] || $::env(SRAM_SLACK_RUN) eq ""} {
  puts "sram slack: SRAM_SLACK_RUN must name the run that made the database"
  exit 1
}
source [file dirname [info script]]/../flow/common.tcl
set_thread_count 2

# functional mode as sign-off times it, with scan held off
unset ::test_ports_free
set ::clock_tree_built 1
set spef $::env(SRAM_SLACK_SPEF)
read_db $::env(SRAM_SLACK_DB)
set_wire_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(PNR_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Margins kept at both ends of a window: hold as the flow repairs it, and
# setup for the wires of a branch that is built again.
set setup_margin 10.0
set hold_margin 5.0

# A later sram clock moves its late arrival by 1.05 and its early arrival by
# 0.95 times the move of the mean (the derates of the constraints).
set late_derate 1.05
set early_derate 0.95

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc side_slack {option pins path_delay corner} {
  return [worst_slack [find_timing_paths $option $pins -path_delay $path_delay -scenes $corner \
    -group_path_count 10000 -endpoint_path_count 1 -slack_max 1e9]]
}

proc latency {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

set window_text {}
set failures 0
sta::worst_slack_cmd max
puts [format "%-26s %-4s %14s %7s %7s %7s %7s %16s %14s" sram corner "lead now" \
  "rd set" "rd hold" "in set" "in hold" "move" window]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram [string map {\\ ""} [$inst getName]]
  set cell [get_cells [$inst getName]]
  set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
  set launch {}
  foreach object [get_fanin -to $inputs -startpoints_only -flat] {
    if {[sta::object_type $object] eq "Pin" && [get_property $object lib_pin_name] eq "CLK"} {
      lappend launch $object
    }
  }
  if {[llength $launch] == 0} {
    puts "$sram: no register launches its inputs"
    incr failures
    continue
  }

  set entry {}
  foreach corner {slow fast} {
    set read_setup [side_slack -through $outputs max $corner]
    set read_hold [side_slack -through $outputs min $corner]
    set input_setup [side_slack -to $inputs max $corner]
    set input_hold [side_slack -to $inputs min $corner]
    if {"" in [list $read_setup $read_hold $input_setup $input_hold]} {
      puts "$sram: a side has no timed path at $corner"
      incr failures
      continue
    }
    set sram_time [latency $clock_pin $corner]
    set times [lmap pin $launch {latency $pin $corner}]
    set lead_first [expr {[tcl::mathfunc::min {*}$times] - $sram_time}]
    set lead_last [expr {[tcl::mathfunc::max {*}$times] - $sram_time}]

    # the range of moves of the sram clock, later positive, that keeps every side within its margin
    set latest [expr {min($input_hold - $hold_margin, $read_setup - $setup_margin) / $late_derate}]
    set earliest [expr {max($setup_margin - $input_setup, $hold_margin - $read_hold) / $early_derate}]
    set least [expr {$lead_first - $latest}]
    set most [expr {$lead_last - $earliest}]
    puts [format "%-26s %-4s %6.1f to %5.1f %7.1f %7.1f %7.1f %7.1f %+7.1f to %+6.1f %6.1f to %5.1f%s" \
      $sram $corner $lead_first $lead_last $read_setup $read_hold $input_setup $input_hold \
      $earliest $latest $least $most [expr {$earliest > $latest ? "  no window" : ""}]]
    if {$earliest > $latest} {
      incr failures
    }
    lappend entry $corner [list [format %.1f $least] [format %.1f $most]]
  }
  append window_text "  $sram [list $entry]\n"
}

set out [open $::env(SRAM_SLACK_WINDOW) w]
puts $out "# Lead of each sram's clock pin ahead of the registers that launch its inputs,
# in ps at SS and FF, as {least most}: the lead against the earliest register
# must reach the first figure, and against the latest stay within the second.
# Written by scripts/sram_slack.tcl on the routed design of run $::env(SRAM_SLACK_RUN)
# and derived in the floorplan document (Clock tree, SRAM clock lead).
set sram_lead_window \{\n$window_text\}"
close $out
if {$failures > 0} {
  puts "sram slack: $failures items without a window"
  exit 1
}
