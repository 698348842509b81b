// Both resets at their minimum length from an unknown start, then every control output must be known
`timescale 1ns/1ps
module xprop_reset_tb;

  localparam int CONTROLS = 16;
  localparam int WATCHED_CYCLES = 600;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire s_axis_tready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire rf_req_valid;
  wire rf_ready;
  wire wb_valid;
  wire ring_out_valid;
  wire [8:0] scan_out;

  // every input at its idle value: no valid, sinks ready, data zero, shift off
  meshwork_thf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (96'd0),
    .s_axis_tuser   (27'd0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (),
    .m_axis_tlast   (m_axis_tlast),
    .rf_req_valid   (rf_req_valid),
    .rf_req_ready   (1'b1),
    .rf_req_addr    (),
    .rf_valid       (1'b0),
    .rf_ready       (rf_ready),
    .rf_data        (512'd0),
    .wb_valid       (wb_valid),
    .wb_ready       (1'b1),
    .wb_addr        (),
    .wb_data        (),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // 943 ps core clock, 10 ns ring clock
  always #0.4715 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  wire [CONTROLS-1:0] controls = {scan_out, ring_out_valid, wb_valid, rf_ready, rf_req_valid,
                                  m_axis_tlast, m_axis_tvalid, s_axis_tready};
  string names [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "rf_req_valid", "rf_ready",
                              "wb_valid", "ring_out_valid", "scan_out[0]", "scan_out[1]", "scan_out[2]",
                              "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
                              "scan_out[8]"};
  int unknown [CONTROLS];
  real first_unknown [CONTROLS];
  int edges = 0;
  logic watching = 1'b0;

  always @(clk) begin
    if (watching) begin
      edges++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0) first_unknown[i] = $realtime;
          unknown[i]++;
        end
      end
    end
  end

  // four ring_clk rising edges with both resets low, then release and watch
  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
    end
    #40;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watching = 1'b1;
    #(WATCHED_CYCLES * 0.943);
    for (int i = 0; i < CONTROLS; i++) begin
      $display("OUTPUT %s unknown %0d first %0.3f", names[i], unknown[i], unknown[i] ? first_unknown[i] : 0.0);
    end
    $display("DONE %0d edges", edges);
    $finish;
  end

endmodule
