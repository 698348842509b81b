# Setup and hold repair on the built trees, at the slow and fast corners together
set database $::env(FLOW_BUILD)/4_1_cts.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_BUILD)/1_synth.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# The clock gates see their clock well before the registers do, so their test enable gets a branch of
# its own from the scan_en port instead of the leaves of the shared tree.
set block [ord::get_db_block]
set scan_enable_port_net [[$block findBTerm scan_en] getNet]
set gate_enable_net [odb::dbNet_create $block scan_en_gates]
set gate_enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(GATE_ENABLE_CELL)] scan_en_gates_buffer]
[$gate_enable_buffer findITerm A] connect $scan_enable_port_net
[$gate_enable_buffer findITerm Y] connect $gate_enable_net
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$gate_enable_buffer setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin] + 2000}]
$gate_enable_buffer setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $gate_enable_net
  }
}
puts "clock gate enables on their own branch: [expr {[llength [$gate_enable_net getITerms]] - 1}]"
global_connect
detailed_placement

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
report_worst_slack -max
report_worst_slack -min

# setup first, then hold with a margin that routing can take back
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS) -verbose
# Hold repair may use the kit's delay cells, which the *xp* pattern of DONT_USE_CELLS bars. The link
# and pixel inputs need 20 to 45 ps each, and one delay cell gives what takes two or three buffers.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) -verbose
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(FLOW_BUILD)/4_cts.odb
