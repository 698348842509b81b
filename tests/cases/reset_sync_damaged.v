// Damaged copy of reset_sync_good.v: s_axis_tready is cleared from the first stage of the core reset.
module reset_sync_sample(clk, rst_n, ring_clk, ring_rst_n, enable, request, s_axis_tready, m_axis_tvalid,
  rf_req_valid, rf_ready, wb_valid, ring_out_valid, request_seen);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input enable;
  input request;
  output s_axis_tready;
  output m_axis_tvalid;
  output rf_req_valid;
  output rf_ready;
  output wb_valid;
  output ring_out_valid;
  output request_seen;
  wire enable_n;
  wire core_stage1;
  wire core_stage1_n;
  wire core_port_reset;
  wire core_port_reset_n;
  wire core_logic_reset;
  wire ring_stage1;
  wire ring_stage1_n;
  wire ring_port_reset;
  wire request_stage1_n;
  wire request_stage2_d;
  wire request_stage2_n;
  wire ready_d;
  wire ready_n;
  wire tvalid_d;
  wire tvalid_n;
  wire req_valid_d;
  wire req_valid_n;
  wire rf_ready_d;
  wire rf_ready_n;
  wire wb_valid_d;
  wire wb_valid_n;
  wire ring_valid_d;
  wire ring_valid_n;
  INVx1_ASAP7_75t_L enable_inverter (
    .A(enable),
    .Y(enable_n)
  );
  DFFHQNx1_ASAP7_75t_L \core_reset_sync.sync_stage1  (
    .CLK(clk),
    .D(rst_n),
    .QN(core_stage1)
  );
  INVx1_ASAP7_75t_L core_stage1_inverter (
    .A(core_stage1),
    .Y(core_stage1_n)
  );
  DFFHQNx1_ASAP7_75t_L \core_reset_sync.port_reset  (
    .CLK(clk),
    .D(core_stage1_n),
    .QN(core_port_reset)
  );
  INVx1_ASAP7_75t_L core_port_inverter (
    .A(core_port_reset),
    .Y(core_port_reset_n)
  );
  DFFHQNx1_ASAP7_75t_L \core_reset_sync.logic_reset  (
    .CLK(clk),
    .D(core_port_reset_n),
    .QN(core_logic_reset)
  );
  DFFHQNx1_ASAP7_75t_L \ring_reset_sync.sync_stage1  (
    .CLK(ring_clk),
    .D(ring_rst_n),
    .QN(ring_stage1)
  );
  INVx1_ASAP7_75t_L ring_stage1_inverter (
    .A(ring_stage1),
    .Y(ring_stage1_n)
  );
  DFFHQNx1_ASAP7_75t_L \ring_reset_sync.port_reset  (
    .CLK(ring_clk),
    .D(ring_stage1_n),
    .QN(ring_port_reset)
  );
  DFFHQNx1_ASAP7_75t_L \request_sync.sync_stage1  (
    .CLK(clk),
    .D(request),
    .QN(request_stage1_n)
  );
  NOR2x1_ASAP7_75t_L request_clear (
    .A(request_stage1_n),
    .B(core_logic_reset),
    .Y(request_stage2_d)
  );
  DFFHQNx1_ASAP7_75t_L \request_sync.sync_stage2  (
    .CLK(clk),
    .D(request_stage2_d),
    .QN(request_stage2_n)
  );
  INVx1_ASAP7_75t_L request_inverter (
    .A(request_stage2_n),
    .Y(request_seen)
  );
  NOR2x1_ASAP7_75t_L ready_clear (
    .A(core_stage1),
    .B(enable_n),
    .Y(ready_d)
  );
  DFFHQNx1_ASAP7_75t_L s_axis_tready_reg (
    .CLK(clk),
    .D(ready_d),
    .QN(ready_n)
  );
  INVx1_ASAP7_75t_L ready_inverter (
    .A(ready_n),
    .Y(s_axis_tready)
  );
  NOR2x1_ASAP7_75t_L tvalid_clear (
    .A(core_port_reset),
    .B(enable_n),
    .Y(tvalid_d)
  );
  DFFHQNx1_ASAP7_75t_L m_axis_tvalid_reg (
    .CLK(clk),
    .D(tvalid_d),
    .QN(tvalid_n)
  );
  INVx1_ASAP7_75t_L tvalid_inverter (
    .A(tvalid_n),
    .Y(m_axis_tvalid)
  );
  NOR2x1_ASAP7_75t_L req_valid_clear (
    .A(core_port_reset),
    .B(enable_n),
    .Y(req_valid_d)
  );
  DFFHQNx1_ASAP7_75t_L rf_req_valid_reg (
    .CLK(clk),
    .D(req_valid_d),
    .QN(req_valid_n)
  );
  INVx1_ASAP7_75t_L req_valid_inverter (
    .A(req_valid_n),
    .Y(rf_req_valid)
  );
  NOR2x1_ASAP7_75t_L rf_ready_clear (
    .A(core_port_reset),
    .B(enable_n),
    .Y(rf_ready_d)
  );
  DFFHQNx1_ASAP7_75t_L rf_ready_reg (
    .CLK(clk),
    .D(rf_ready_d),
    .QN(rf_ready_n)
  );
  INVx1_ASAP7_75t_L rf_ready_inverter (
    .A(rf_ready_n),
    .Y(rf_ready)
  );
  NOR2x1_ASAP7_75t_L wb_valid_clear (
    .A(core_port_reset),
    .B(enable_n),
    .Y(wb_valid_d)
  );
  DFFHQNx1_ASAP7_75t_L wb_valid_reg (
    .CLK(clk),
    .D(wb_valid_d),
    .QN(wb_valid_n)
  );
  INVx1_ASAP7_75t_L wb_valid_inverter (
    .A(wb_valid_n),
    .Y(wb_valid)
  );
  NOR2x1_ASAP7_75t_L ring_valid_clear (
    .A(ring_port_reset),
    .B(enable_n),
    .Y(ring_valid_d)
  );
  DFFHQNx1_ASAP7_75t_L ring_out_valid_reg (
    .CLK(ring_clk),
    .D(ring_valid_d),
    .QN(ring_valid_n)
  );
  INVx1_ASAP7_75t_L ring_valid_inverter (
    .A(ring_valid_n),
    .Y(ring_out_valid)
  );
endmodule
