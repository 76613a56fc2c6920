# the constraints of one mode as timed on the final layout, clocks propagated
source [file dirname [info script]]/view_header.tcl

set design $::env(DESIGN_TOP)
set pnr_dir $::env(PNR_DIR)
set mode $::env(VIEW_MODE)
set views $pnr_dir/views
suppress_message STA 1212

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(SRAM_LIB)] {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb
read_spef $views/${design}_ss.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp -digits 3 $views/${design}_$mode.sdc
add_view_header $views/${design}_$mode.sdc #
