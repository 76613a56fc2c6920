source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 6_final.odb
set views $pnr_dir/views
file mkdir $views

# netlist and abstract
write_verilog $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Parasitics at SS and FF. The kit has one set of extraction rules, so both
# files hold the same values under their corner's name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $views/${design}_$corner.spef
}
