# Detailed routing, then antenna repair until clean
set database $::env(FLOW_BUILD)/5_1_grt.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_BUILD)/1_synth.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set route_args [list -output_drc $::env(FLOW_BUILD)/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# each antenna repair needs another pass of the router
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(FLOW_BUILD)/reports/5_2_antennas.rpt

report_design_area
write_db $::env(FLOW_BUILD)/5_2_route.odb
