# Global routing on M2 to M7, repair on the routed estimate, antenna diodes
set database $::env(FLOW_BUILD)/4_cts.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_BUILD)/1_synth.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(FLOW_BUILD)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the routed estimate, rerouting only what moved. The slew margin leaves room for the
# extracted parasitics, which came within 0.1 ps of the slew limit in R3.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS) -verbose
# Hold repair may use the kit's delay cells, which the *xp* pattern of DONT_USE_CELLS bars. The link
# and pixel inputs need 20 to 45 ps each, and one delay cell gives what takes two or three buffers.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) -verbose
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/5_1_congestion_timing.rpt

repair_antennas -iterations 5
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(FLOW_BUILD)/5_1_grt.odb
