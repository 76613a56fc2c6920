source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 5_late_eco.odb
set reports $pnr_dir/reports
set block [ord::get_db_block]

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

# Every empty site gets a filler, so the wells and rails run unbroken. Decap
# cells are left out because they are placed after routing here and their
# first metal could touch the wires.
# Each threshold voltage has fillers of its own, so that the implant layers
# continue along a row.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $reports/6_final_antennas.rpt

save_stage 6_final.odb
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v

# extracted timing at both corners; the kit has one set of extraction rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef

# The SDC is read again for the mean clock arrival on the extracted wires, and
# the parasitics after it, because a load that the SDC sets later is timed
# wrongly until they are read again.
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/6_final.spef
}
read_sdc $::env(PNR_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/6_final.spef
}
report_stage_timing final
report_design_area
report_design_area > $reports/6_final_area.rpt
set timing $reports/6_final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $timing
report_clock_skew -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
