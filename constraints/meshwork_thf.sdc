# Meshwork-THF clocks, interfaces and crossings, read after the mode's own file

# clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have only a typical timing view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the registers' mean clock arrival, once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set clk_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# pixel input, west
set pixel_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$core_edge -max $pixel_budget $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs
set_output_delay {*}$core_edge -max $pixel_budget [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# pixel output, east
set pixel_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core_edge -max $pixel_budget $pixel_outputs
set_output_delay {*}$core_edge -min 0 $pixel_outputs
set_input_delay {*}$core_edge -max $pixel_budget [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]

# refill and write-back links, north
set link_inputs [get_ports {rf_req_ready rf_valid rf_data[*] wb_ready}]
set link_outputs [get_ports {rf_req_valid rf_req_addr[*] rf_ready wb_valid wb_addr[*] wb_data[*]}]
set_input_delay {*}$core_edge -max $link_budget $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -max $link_budget $link_outputs
set_output_delay {*}$core_edge -min 0 $link_outputs

# configuration ring, south
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan, south: chains 0 to 7 and the enable on clk, chain 8 on ring_clk
set core_scan_budget [expr {ceil($clk_period * $scan_budget_percent / 100.0)}]
set ring_scan_budget [expr {ceil($ring_period * $scan_budget_percent / 100.0)}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$ring_edge -max $ring_scan_budget [get_ports scan_in[8]]
set_input_delay {*}$ring_edge -min 0 [get_ports scan_in[8]]

# scan_en also reaches chain 8 and the ring clock gate, so it has a ring_clk delay as well. Each
# domain's scan flops are timed against their own clock's copy. The other copy crosses into them and
# is bounded by one ring period instead of one core period, because the enable changes only while the
# tester holds both clocks.
set_input_delay {*}$ring_edge -max $ring_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports scan_out[8]]
set_output_delay {*}$ring_edge -min 0 [get_ports scan_out[8]]

# crossings between clk and ring_clk
set crossing_bound 943

# The reset pins are asynchronous and reach only the first stages of the reset synchronizers in both
# domains. Each gets a zero delay on its own clock only so that its paths have a start, the bound below
# then replaces that clock relation. Hold has no meaning there.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The commit and snapshot handshakes cross through two-flop synchronizers, and the staging and snapshot
# copies are taken only once a synchronized request has arrived, so their data is stable. Every path
# between the two clocks is one of these, and each is bounded to one core period without clock latency.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold between asynchronous clocks has no meaning, the bound above keeps the skew between bits.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
