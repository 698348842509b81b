# Functional ECO: the timing swaps on the routed database, filler cells, then the final database, DEF
# and netlists, written before any parasitics are read
set layout $::env(ECO_LAYOUT)
set database $layout/6_1_route.odb
source flow/load.tcl
set block [ord::get_db_block]

set swaps [open $layout/6_2_swaps.txt]
set changes [open $layout/6_final_changes.txt w]
set patch [open $layout/6_0_patch_changes.txt]
puts -nonewline $changes [read $patch]
close $patch
set swapped 0
while {[gets $swaps line] >= 0} {
  lassign [split $line \t] name master
  set inst [$block findInst $name]
  puts $changes "swapped\t$name\t[[$inst getMaster] getName]\t$master\tsetup on extracted parasitics"
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr swapped
}
close $swaps
puts $changes "# threshold swaps $swapped"
close $changes
puts "ECO: $swapped threshold swaps"

filler_placement -prefix $::env(ECO_PREFIX)_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $layout/6_final.odb
write_def $layout/6_final.def
write_verilog $layout/6_final.v
write_verilog -include_pwr_gnd $layout/6_final_pg.v
