# Functional ECO: the timing swaps and hold delay cells on the routed database, the delay cells' nets
# routed incrementally, filler cells, then the final database, DEF and netlists, written before any
# parasitics are read
set layout $::env(ECO_LAYOUT)
set database $layout/6_1_route.odb
source flow/load.tcl
source flow/eco_route_procs.tcl
source flow/eco_hold.tcl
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

lassign [eco_put_hold_cells $block $layout/6_2_hold.txt] added nets
foreach inst $added {
  puts $changes "hold\t[$inst getName]\t[[$inst getMaster] getName]\tdelay cell for hold on extracted parasitics"
}
global_connect
foreach {name master} [eco_legalize $block $added] {
  puts $changes "fill\t$name\t$master\tmakes room for a hold delay cell"
}
puts $changes "# hold delay cells [llength $added]"
close $changes
puts "ECO: $swapped threshold swaps, [llength $added] hold delay cells"

if {[llength $added] > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  lappend nets {*}[eco_prefreed_nets]
  puts "ECO: [eco_global_route $block $nets $layout/reports/6_3_congestion.rpt] nets routed again"
  eco_route_with_antennas $block $layout/reports/6_3_route_drc.rpt $layout/reports/6_3_antennas.rpt
}

filler_placement -prefix $::env(ECO_PREFIX)_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $layout/6_final.odb
write_def $layout/6_final.def
write_verilog $layout/6_final.v
write_verilog -include_pwr_gnd $layout/6_final_pg.v
