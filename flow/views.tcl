source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/view_header.tcl

set ::clock_tree_built 1
open_stage 6_final.odb
set views $pnr_dir/views
file delete -force $views
file mkdir $views

# netlist and abstract
write_verilog $views/$design.v
add_view_header $views/$design.v //
write_abstract_lef -bloat_occupied_layers $views/$design.lef
add_view_header $views/$design.lef #

# Mirrored about the y axis only: ASAP7 allows no 90 degree turn, and the
# block's height is a multiple of neither pin pitch, so a mirror about the x
# axis takes the M4 or the M6 pins off the chip's tracks.
set source [open $views/$design.lef]
set text [read $source]
close $source
if {![regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY Y ;\n" text]} {
  error "no CLASS BLOCK statement in $views/$design.lef"
}
set copy [open $views/$design.lef w]
puts -nonewline $copy $text
close $copy

# Parasitics at SS and FF. The kit has one set of extraction rules, so both
# files hold the same values under their corner's name. The comment follows
# the *SPEF line, which readers expect first.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $views/${design}_$corner.spef
  add_view_header $views/${design}_$corner.spef // 1
}
