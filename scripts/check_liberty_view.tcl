set design $::env(DESIGN_TOP)
set mode $::env(LIBERTY_CHECK_MODE)
set corner $::env(LIBERTY_CHECK_CORNER)
set liberty $::env(LIBERTY_CHECK_LIB)
set tolerance $::env(LIBERTY_CHECK_TOLERANCE_PS)
set work $::env(LIBERTY_CHECK_DIR)
set sram $::env(SRAM_NAME)
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

# Liberty view as text. Every line must have a form that the parser knows,
# and an arc may hold only what the check reads, or the check fails, so that
# no arc is skipped or misread unseen.
set source [open $liberty]
set lines [split [read $source] "\n"]
close $source
set stack {}
set templates {}
set arcs {}
set pin ""
set cell ""
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
    continue
  }
  set group [lindex $stack end 0]
  if {[regexp {^(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{$} $line -> kind name]} {
    lappend stack [list $kind $name]
    switch -- $kind {
      cell {
        set cell $name
      }
      pin {
        set pin $name
      }
      timing {
        set arc [dict create pin $pin related "" type "" tables {}]
      }
      lu_table_template {
        set template [dict create name $name variable "" index {}]
      }
      rise_constraint - fall_constraint - cell_rise - cell_fall - rise_transition - fall_transition {
        set table [dict create kind $kind template $name index {} values {}]
      }
      default {
        if {$group eq "timing"} {
          fail "line $number of $liberty: group $kind in an arc is not one the check reads"
        }
      }
    }
    continue
  }
  if {$line eq "\}"} {
    if {![llength $stack]} {
      fail "line $number of $liberty closes a group that was never opened"
      break
    }
    switch -- $group {
      timing {
        lappend arcs $arc
      }
      lu_table_template {
        dict set templates [dict get $template name] $template
      }
      rise_constraint - fall_constraint - cell_rise - cell_fall - rise_transition - fall_transition {
        dict set arc tables $group $table
      }
    }
    set stack [lrange $stack 0 end-1]
    continue
  }
  # the writer leaves the semicolon off the cell's area
  if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;?$} $line -> key value]} {
    if {$group eq "library" && $key eq "time_unit" && $value ne "1ps"} {
      fail "time unit $value, where the check reads ps"
    }
    if {$group eq "timing"} {
      switch -- $key {
        related_pin {
          dict set arc related $value
        }
        timing_type {
          dict set arc type $value
        }
        timing_sense {
        }
        default {
          fail "line $number of $liberty: arc attribute $key is not one the check reads"
        }
      }
    }
    if {$group eq "lu_table_template" && $key eq "variable_1"} {
      dict set template variable $value
    }
    if {$group eq "lu_table_template" && $key eq "variable_2"} {
      fail "line $number: two-dimensional template [dict get $template name]"
    }
    continue
  }
  if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
    set value [string trim $value]
    switch -- $key {
      capacitive_load_unit {
        if {[string map {" " ""} $value] ne "1,fF"} {
          fail "capacitive load unit $value, where the check reads fF"
        }
      }
      library_features {
      }
      index_1 - values {
        if {![regexp {^"([^"]*)"$} $value -> numbers]} {
          fail "line $number of $liberty is not a one-dimensional table: $line"
          continue
        }
        set numbers [split [string map {" " ""} $numbers] ,]
        if {$group eq "lu_table_template"} {
          dict set template index $numbers
        } else {
          dict set table $key $numbers
        }
      }
      default {
        fail "line $number of $liberty not understood: $line"
      }
    }
    continue
  }
  fail "line $number of $liberty not understood: $line"
}
if {[llength $stack]} {
  fail "$liberty ends inside [lindex $stack end 0]"
}
if {$cell ne $design} {
  fail "$liberty holds cell '$cell', not $design"
}

# arcs by kind; only constraint and clock-to-output arcs are compared
set constraint_arcs {}
set output_arcs {}
set tree_arcs 0
foreach arc $arcs {
  set type [dict get $arc type]
  set tables [dict get $arc tables]
  switch -- $type {
    setup_rising - hold_rising {
      # a reset pin has only the transition that releases it
      set kinds [lsearch -all -inline -regexp [dict keys $tables] {_constraint$}]
      if {![llength $kinds]} {
        fail "[dict get $arc pin] $type: no constraint table"
      }
      foreach kind $kinds {
        if {[llength [dict get $tables $kind values]] != 1} {
          fail "[dict get $arc pin] $type: $kind is not a scalar"
        }
      }
      lappend constraint_arcs $arc
    }
    rising_edge {
      foreach kind {cell_rise cell_fall} {
        if {![dict exists $tables $kind]} {
          fail "[dict get $arc pin] $type: no $kind table"
          continue
        }
        set table [dict get $tables $kind]
        set template [dict get $table template]
        if {![llength [dict get $table index]] && [dict exists $templates $template]} {
          dict set table index [dict get $templates $template index]
          dict set arc tables $kind $table
        }
        if {![dict exists $templates $template]
            || [dict get $templates $template variable] ne "total_output_net_capacitance"
            || [llength [dict get $table index]] != [llength [dict get $table values]]} {
          fail "[dict get $arc pin] $type: $kind is not a table over the output load"
        }
      }
      lappend output_arcs $arc
    }
    min_clock_tree_path - max_clock_tree_path {
      incr tree_arcs
    }
    default {
      fail "[dict get $arc pin]: timing type '$type' is not one the check compares"
    }
  }
}
puts "$liberty: [llength $constraint_arcs] setup and hold arcs, [llength $output_arcs] clock-to-output arcs,\
  $tree_arcs clock tree arcs (not compared)"
if {$failures} {
  puts "liberty check $mode $corner: FAIL, failures in reading $liberty"
  exit 1
}

# linear in the load, as the timer reads a table, and straight on past its ends
proc table_value {index values load} {
  set last [expr {[llength $index] - 1}]
  set segment 0
  while {$segment < $last - 1 && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# flat design of the same corner and mode
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(SRAM_LEF)] {
  read_lef $lef
}
suppress_message STA 1212
set libraries [expr {$corner eq "ss" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib [concat $libraries $::env(SRAM_LIB)] {
  read_liberty $lib
}
read_verilog $::env(LIBERTY_CHECK_NETLIST)
link_design $design

# The constraints are the view's, without the ports' driving cell, and with
# test_mode free in shift mode, as the model was written. Liberty arcs count
# from the clock port, so the SDC is read before the clocks are propagated,
# which leaves its port delays on the clock alone without a reference pin,
# and the clocks are propagated after.
file mkdir $work
foreach name {func shift environment asynchronous} {
  set source [open constraints/$name.sdc]
  set text [read $source]
  close $source
  set copy [open $work/$name.sdc w]
  foreach line [split $text "\n"] {
    if {![string match set_driving_cell* $line] && $line ne "set_case_analysis 1 \[get_ports test_mode\]"} {
      puts $copy $line
    }
  }
  close $copy
}
read_sdc $work/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LIBERTY_CHECK_SPEF)

# Each input delay goes on one clock at a time, so the paths from it to the
# other clock are dropped, as the model drops them, and their warning is noise.
suppress_message STA 1010

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

proc rests_on_sram {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram}]
}

# Flat clock-to-output: the latest arrival at each output for a launch on
# the rising edge of each clock, and the earliest beside it for the report.
# This goes first, before any search from an input leaves filtered arrivals,
# and after a full search, which the path iterator reads.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set flat {}
set earliest {}
set estimate {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} {
          fail "$name: path tag '[$path tag]' not understood"
          continue
        }
        set delay [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]) * 1e12}]
        set key [list $name $clock $edge $rf]
        if {$side eq "max"} {
          if {![dict exists $flat output $key] || $delay > [dict get $flat output $key]} {
            dict set flat output $key $delay
          }
        } elseif {![dict exists $earliest $key] || $delay < [dict get $earliest $key]} {
          dict set earliest $key $delay
        }
      }
      $paths finish
    }
    foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 1] {
      if {[rests_on_sram [get_property $end startpoint]]} {
        dict set estimate [list output $name $rf] 1
      }
    }
  }
}

# Flat setup and hold at each input, as the model defines them: with the
# input delay at 0 on one clock at a time, the worst over the endpoints that
# clock captures of arrival - capture latency + setup, and of capture latency
# - arrival + hold.
set inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_of [get_full_name $port]]} {
    lappend inputs $port
  }
}
foreach clock [dict values $clock_of] {
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || [get_name [get_property $end startpoint_clock]] ne $clock} {
          continue
        }
        if {[$end is_output_delay]} {
          dict set flat through [list $name [get_full_name [get_property $end endpoint]]] 1
          continue
        }
        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
          continue
        }
        set edge [[$end target_clk_edge] transition]
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set check setup
          set value [expr {($arrival - $latency + [$end margin]) * 1e12}]
        } else {
          set check hold
          set value [expr {($latency - $arrival + [$end margin]) * 1e12}]
        }
        set key [list $name $clock $edge $check $rf]
        if {![dict exists $flat constraint $key] || $value > [dict get $flat constraint $key]} {
          dict set flat constraint $key $value
          dict set estimate [list $check $name $rf] [rests_on_sram [get_property $end endpoint]]
        }
      }
    }
  }
}

# With LIBERTY_CHECK_FLAT set, the flat values are written out for the views'
# calibration, and nothing is compared.
if {[info exists ::env(LIBERTY_CHECK_FLAT)] && $::env(LIBERTY_CHECK_FLAT) ne ""} {
  set out [open $::env(LIBERTY_CHECK_FLAT) w]
  dict for {port clock} $clock_of {
    puts $out "clock $port $clock"
  }
  if {[dict exists $flat constraint]} {
    dict for {key value} [dict get $flat constraint] {
      puts $out "constraint [join $key " "] [format %.5f $value]"
    }
  }
  if {[dict exists $flat output]} {
    dict for {key value} [dict get $flat output] {
      set port [get_ports [lindex $key 0]]
      set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
      puts $out "output [join $key " "] [format %.5f $value] [format %.5f $load]"
    }
  }
  close $out
  puts "flat values written to $::env(LIBERTY_CHECK_FLAT)"
  exit [expr {$failures ? 1 : 0}]
}

# comparison
set rows {}
proc compare {label library flat_value key} {
  set difference [expr {$library - $flat_value}]
  set mark [expr {[dict exists $::estimate $key] && [dict get $::estimate $key] ? "estimate" : ""}]
  lappend ::rows [list [expr {abs($difference)}] $label $library $flat_value $difference $mark]
}

foreach arc $constraint_arcs {
  set name [dict get $arc pin]
  set related [dict get $arc related]
  set check [expr {[dict get $arc type] eq "setup_rising" ? "setup" : "hold"}]
  if {![dict exists $clock_of $related]} {
    fail "$name $check: related pin $related is no clock source of mode $mode"
    continue
  }
  set clock [dict get $clock_of $related]
  foreach rf {rise fall} {
    if {![dict exists $arc tables ${rf}_constraint]} {
      continue
    }
    set key [list $name $clock ^ $check $rf]
    set library [lindex [dict get $arc tables ${rf}_constraint values] 0]
    if {![dict exists $flat constraint $key]} {
      fail "$name $check $rf on $clock: in the Liberty ($library ps), but no flat path"
      continue
    }
    compare "$name $check $rf" $library [dict get $flat constraint $key] [list $check $name $rf]
    dict unset flat constraint $key
  }
}
if {[dict exists $flat constraint]} {
  dict for {key value} [dict get $flat constraint] {
    lassign $key name clock edge check rf
    fail "$name $check $rf on $clock $edge: flat timing has [format %.1f $value] ps, the Liberty has no arc"
  }
}

# The Liberty keeps one clock-to-output value, the latest, so a top level
# times hold at the outputs with it. That gap is reported, not judged.
set widest {0 ""}
foreach arc $output_arcs {
  set name [dict get $arc pin]
  set related [dict get $arc related]
  if {![dict exists $clock_of $related]} {
    fail "$name clock-to-output: related pin $related is no clock source of mode $mode"
    continue
  }
  set clock [dict get $clock_of $related]
  set port [get_ports $name]
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  foreach rf {rise fall} {
    set key [list $name $clock ^ $rf]
    set table [dict get $arc tables cell_$rf]
    set library [table_value [dict get $table index] [dict get $table values] $load]
    if {![dict exists $flat output $key]} {
      fail "$name clock-to-output $rf from $clock: in the Liberty, but no flat path"
      continue
    }
    compare "$name clock-to-output $rf at [format %.2f $load] fF" $library [dict get $flat output $key] \
      [list output $name $rf]
    dict unset flat output $key
    if {[dict exists $earliest $key] && $library - [dict get $earliest $key] > [lindex $widest 0]} {
      set widest [list [expr {$library - [dict get $earliest $key]}] "$name $rf"]
    }
  }
}
if {[dict exists $flat output]} {
  dict for {key value} [dict get $flat output] {
    lassign $key name clock edge rf
    fail "$name clock-to-output $rf from $clock $edge: flat timing has [format %.1f $value] ps, the Liberty has no arc"
  }
}
if {[dict exists $flat through]} {
  foreach key [dict keys [dict get $flat through]] {
    fail "[lindex $key 0] reaches output [lindex $key 1] without a register, and the Liberty has no such arc"
  }
}

set rows [lsort -real -decreasing -index 0 $rows]
set report [open $work/differences.txt w]
puts $report [format "%-64s %10s %10s %10s  %s" "arc" "liberty" "flat" "difference" ""]
foreach row $rows {
  lassign $row size label library flat_value difference mark
  puts $report [format "%-64s %10.2f %10.2f %10.2f  %s" $label $library $flat_value $difference $mark]
}
close $report

set over 0
foreach row $rows {
  lassign $row size label library flat_value difference mark
  if {$size > $tolerance} {
    incr over
    if {$over <= 20} {
      fail [format "%s: Liberty %.2f ps, flat %.2f ps, difference %.2f ps %s" $label $library $flat_value $difference $mark]
    }
  }
}
if {$over > 20} {
  puts "FAIL  ... and [expr {$over - 20}] more over $tolerance ps"
  incr failures [expr {$over - 20}]
}

set estimates [llength [lsearch -all -index 5 $rows estimate]]
if {[llength $rows]} {
  lassign [lindex $rows 0] size label library flat_value difference mark
  puts [format "worst difference %.2f ps (%s%s) over %d values, %d of them estimates through the SRAM's typical view" \
    $size $label [expr {$mark eq "" ? "" : ", estimate"}] [llength $rows] $estimates]
} else {
  fail "no values compared"
}
if {[lindex $widest 1] ne ""} {
  puts [format "not judged: the one clock-to-output value exceeds the earliest flat arrival by up to %.2f ps (%s)" {*}$widest]
}
puts "liberty check $mode $corner: [expr {$failures ? "FAIL, $failures failed" : "pass"}] (tolerance $tolerance ps)"
exit [expr {$failures ? 1 : 0}]
