# One session a corner: with both loaded, the fast view would take the slow
# clock-to-output.
set design $::env(DESIGN_TOP)
set pnr_dir $::env(PNR_DIR)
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

# The model is written from the functional constraints without the ports'
# driving cell, which write_timing_model would count into every arc. The
# copies stand beside the views, since the SDC finds its parts by its own folder.
set constraints $views/model_constraints
file mkdir $constraints
foreach name {func environment asynchronous} {
  set source [open constraints/$name.sdc]
  set text [read $source]
  close $source
  set copy [open $constraints/$name.sdc w]
  foreach line [split $text "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $copy
}
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
