proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_latencies {} {
  set result {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set result $clock $pin $corner [sta::time_sta_ui $time]
      }
    }
  }
  return $result
}

proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set result {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    dict for {corner time} $corners {
      dict set result $corner [sta::time_sta_ui $time]
    }
  }
  return $result
}

# Registers on port paths, as sign-off counts them: scan inputs and outputs
# are timed in functional mode too, so each chain's ends are among them.
proc port_registers {} {
  set quiet {clk hclk rst_n hresetn scan_en test_mode}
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
  set outputs [all_outputs]
  set pins {}
  foreach object [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[sta::object_type $object] ne "Pin"} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $object] -filter "lib_pin_name == CLK"]
    if {$clock_pin ne ""} {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [lmap name [lsort [dict keys $pins]] {dict get $pins $name}]
}

