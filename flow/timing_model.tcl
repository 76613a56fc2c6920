# One session for each mode and corner: with both corners loaded, the fast
# view would take the slow clock-to-output.
source [file dirname [info script]]/view_header.tcl

set design $::env(DESIGN_TOP)
set pnr_dir $::env(PNR_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $pnr_dir/views
suppress_message STA 1212

if {$corner eq "ss"} {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach lib [concat $libraries $::env(SRAM_LIB)] {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb
read_spef $views/${design}_$corner.spef

# The model is written from the mode's constraints without the ports' driving
# cell, which write_timing_model would count into every arc. Shift mode also
# leaves test_mode free, because the timer passes no clock edge through a
# clock gate whose test enable is held at 1, and the registers behind the
# gates would get no arcs. The copies stay out of the views, one folder a
# session, since the SDC finds its parts by its own folder.
set constraints $pnr_dir/view_constraints/${mode}_$corner
file mkdir $constraints
foreach name {func shift environment asynchronous} {
  set source [open constraints/$name.sdc]
  set text [read $source]
  close $source
  set copy [open $constraints/$name.sdc w]
  foreach line [split $text "\n"] {
    if {![string match set_driving_cell* $line] && $line ne "set_case_analysis 1 \[get_ports test_mode\]"} {
      puts $copy $line
    }
  }
  close $copy
}
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
read_spef $views/${design}_$corner.spef

# The model as written goes beside the views. Its port arcs are then set to
# flat timing (flow/calibrate_liberty.py), which makes the view.
file mkdir $pnr_dir/view_models
set library $pnr_dir/view_models/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $library

# provenance in the library's comment attribute
set source [open $library]
set text [read $source]
close $source
set comment "comment : \"[view_provenance], $mode mode at $corner\";"
if {![regsub {comment\s*: "";} $text $comment text]} {
  error "no empty comment attribute in $library"
}
set copy [open $library w]
puts -nonewline $copy $text
close $copy
