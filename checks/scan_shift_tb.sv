// Scan shift through the netlist: a marker and 0011 repeated into every chain, compared at scan_out
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam logic [7:0] MARKER = 8'b11101000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  // functional inputs idle, resets inactive
  meshwork_thf dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   (96'd0),
    .s_axis_tuser   (27'd0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (),
    .m_axis_tlast   (),
    .rf_req_valid   (),
    .rf_req_ready   (1'b1),
    .rf_req_addr    (),
    .rf_valid       (1'b0),
    .rf_ready       (),
    .rf_data        (512'd0),
    .wb_valid       (),
    .wb_ready       (1'b1),
    .wb_addr        (),
    .wb_data        (),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // shift clock, 100 MHz on both clocks as in the shift mode
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  function automatic logic pattern(int position);
    if (position < 8) begin
      return MARKER[7 - position];
    end
    return (position % 4) >= 2;
  endfunction

  int length [CHAINS];
  int parity [CHAINS];
  int misses [CHAINS];
  int first_miss [CHAINS];
  int cycles;
  int longest;
  int value;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("ERROR chain %0d has no length", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $display("ERROR chain %0d has no parity", chain);
        $finish;
      end
      parity[chain] = value;
      misses[chain] = 0;
      first_miss[chain] = -1;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + 64;

    // Rising edges fall at 10k + 5, so scan_out sampled at 10k + 4 has seen k edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {CHAINS{pattern(cycle)}};
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        // before the first bit arrives every flop still holds X, so a defined value means a shorter chain
        if (cycle < length[chain]) begin
          if (scan_out[chain] !== 1'bx) begin
            misses[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = cycle;
          end
        end else begin
          expected = pattern(cycle - length[chain]) ^ parity[chain][0];
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = cycle;
          end
        end
      end
      #6;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d parity %0d compared %0d misses %0d first_miss %0d",
               chain, length[chain], parity[chain], cycles - length[chain], misses[chain], first_miss[chain]);
    end
    $display("DONE %0d cycles", cycles);
    $finish;
  end

endmodule
