source [file dirname [info script]]/common.tcl

read_db $pnr_dir/5_reroute.odb
set block [ord::get_db_block]
set db [ord::get_db]

# threshold voltage swaps chosen on the extracted parasitics; each keeps the
# cell's footprint and pins
set swaps [open $pnr_dir/reports/5_eco_swaps.txt]
set count 0
foreach line [split [read $swaps] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  set target [$db findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    utl::error FLW 68 "unreadable swap: $line"
  }
  set before [[$inst getMaster] getName]
  if {[regsub {_(L|R|SL)$} $before ""] ne [regsub {_(L|R|SL)$} $master ""]} {
    utl::error FLW 64 "$name would change from $before to $master"
  }
  $inst swapMaster $target
  incr count
}
close $swaps
utl::info FLW 69 "$count cells swapped to another threshold voltage"

save_stage 5_eco.odb
