# Functional ECO: incremental routing of the nets whose pins the patch changed, on the routed database
set layout $::env(ECO_LAYOUT)
set database $layout/6_0_patch.odb
source flow/load.tcl
source flow/eco_route_procs.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]

# nets of the change list
set nets {}
set changes [open $layout/6_0_patch_changes.txt]
while {[gets $changes line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "net"} {
    lappend nets [lindex $fields 1]
  }
}
close $changes
lappend nets {*}[eco_prefreed_nets]

set rerouted [eco_global_route $block $nets $layout/reports/6_1_congestion.rpt]
puts "ECO: $rerouted nets routed again"

eco_route_with_antennas $block $layout/reports/6_1_route_drc.rpt $layout/reports/6_1_antennas.rpt

check_placement -verbose
report_design_area
write_db $layout/6_1_route.odb
