// Configuration ring node in the ring_clk domain. Every byte passes one register; the node counts the
// bytes of a run of valid cycles modulo three as header, address and data, and on a packet addressed to
// it reads or writes one register and replaces the data byte with the register's value. The shadow
// configuration goes to the clk side by the commit handshake, and the status registers come back by
// the snapshot handshake; the clk side of both is in thf_cfg.
module thf_ring
  import thf_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        core_reset,
  input  logic        test_enable,

  // ring bytes
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // commit handshake
  output logic        commit_request,
  input  logic        commit_acknowledge,
  output config_t     shadow_config,
  output logic        shadow_flush,

  // snapshot handshake
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  input  logic [15:0] snapshot_tile_count,
  input  logic [15:0] snapshot_temporal_count,
  input  logic [15:0] snapshot_spatial_count,
  input  logic [15:0] snapshot_unfilled_count,
  input  logic [4:0]  snapshot_status
);

  // register map
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_IDENTITY = 8'h01;
  localparam logic [7:0] ADDRESS_BLEND_SHIFT = 8'h02;
  localparam logic [7:0] ADDRESS_REPLACE_LOW = 8'h03;
  localparam logic [7:0] ADDRESS_REPLACE_HIGH = 8'h04;
  localparam logic [7:0] ADDRESS_FRAME_WIDTH = 8'h05;
  localparam logic [7:0] ADDRESS_HEIGHT_LOW = 8'h06;
  localparam logic [7:0] ADDRESS_HEIGHT_HIGH = 8'h07;
  localparam logic [7:0] ADDRESS_TILE_LOW = 8'h10;
  localparam logic [7:0] ADDRESS_TILE_HIGH = 8'h11;
  localparam logic [7:0] ADDRESS_TEMPORAL_LOW = 8'h12;
  localparam logic [7:0] ADDRESS_TEMPORAL_HIGH = 8'h13;
  localparam logic [7:0] ADDRESS_SPATIAL_LOW = 8'h14;
  localparam logic [7:0] ADDRESS_SPATIAL_HIGH = 8'h15;
  localparam logic [7:0] ADDRESS_UNFILLED_LOW = 8'h16;
  localparam logic [7:0] ADDRESS_UNFILLED_HIGH = 8'h17;
  localparam logic [7:0] ADDRESS_STATUS = 8'h18;
  localparam logic [7:0] IDENTITY = 8'h7F;

  // acknowledges from the clk domain
  logic commit_acknowledge_sync;
  logic snapshot_acknowledge_sync;

  thf_sync commit_acknowledge_sync_stage (
    .clk      (clk),
    .reset    (reset),
    .data_in  (commit_acknowledge),
    .data_out (commit_acknowledge_sync)
  );

  thf_sync snapshot_acknowledge_sync_stage (
    .clk      (clk),
    .reset    (reset),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_sync)
  );

  // packet framing
  logic [1:0] byte_index;
  logic       packet_addressed;
  logic       packet_read;
  logic [7:0] packet_address;
  logic       header_byte;
  logic       address_byte;
  logic       data_byte;
  logic       header_done;
  logic [5:0] header_hops;

  assign header_byte = ring_in_valid & (byte_index == 2'd0);
  assign address_byte = ring_in_valid & (byte_index == 2'd1);
  assign data_byte = ring_in_valid & (byte_index == 2'd2);
  assign header_done = ring_in_data[6];
  assign header_hops = ring_in_data[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_index <= 2'd0;
    end else if (~ring_in_valid | data_byte) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_addressed <= 1'b0;
      packet_read <= 1'b0;
      packet_address <= '0;
    end else begin
      if (header_byte) begin
        packet_addressed <= ~header_done & (header_hops == '0);
        packet_read <= ring_in_data[7];
      end
      if (address_byte) begin
        packet_address <= ring_in_data;
      end
    end
  end

  // register access on the data byte
  logic register_write;
  logic control_write;
  logic shadow_write;

  assign register_write = data_byte & packet_addressed & ~packet_read;
  assign control_write = register_write & (packet_address == ADDRESS_CONTROL);

  // commit and snapshot handshakes; pending lasts until the acknowledge has fallen again
  logic commit_pending;
  logic commit_held;
  logic commit_busy;
  logic commit_start;
  logic commit_raise;
  logic commit_pending_next;
  logic commit_held_next;
  logic commit_request_next;
  logic snapshot_pending;
  logic snapshot_held;
  logic snapshot_busy;
  logic snapshot_start;
  logic snapshot_raise;
  logic snapshot_copy;
  logic snapshot_pending_next;
  logic snapshot_held_next;
  logic snapshot_request_next;

  // A handshake starts only from idle on both sides. An acknowledge still high after a ring reset keeps
  // it busy, so software sees the commit as pending and does not take it for done.
  assign commit_busy = commit_pending | commit_acknowledge_sync;
  assign snapshot_busy = snapshot_pending | snapshot_acknowledge_sync;
  assign commit_start = control_write & (ring_in_data[0] | ring_in_data[1]) & ~commit_busy;
  assign snapshot_start = control_write & ring_in_data[2] & ~snapshot_busy;
  assign snapshot_copy = snapshot_request & snapshot_acknowledge_sync;

  // The core reset clears the staging register and the counters on the clk side, and ends there before
  // it ends here. We hold a commit or snapshot that is pending or written while it lasts, with its
  // request low, and raise the request again once the reset has ended on this side.
  assign commit_raise = commit_held & ~core_reset & ~commit_acknowledge_sync;
  assign snapshot_raise = snapshot_held & ~core_reset & ~snapshot_acknowledge_sync;

  always_comb begin
    commit_request_next = commit_request;
    commit_pending_next = commit_pending;
    commit_held_next = commit_held;
    if (reset) begin
      commit_request_next = 1'b0;
      commit_pending_next = 1'b0;
      commit_held_next = 1'b0;
    end else if (core_reset) begin
      commit_request_next = 1'b0;
      commit_pending_next = commit_pending | commit_start;
      commit_held_next = commit_pending | commit_start;
    end else if (commit_start | commit_raise) begin
      commit_request_next = 1'b1;
      commit_pending_next = 1'b1;
      commit_held_next = 1'b0;
    end else if (commit_request & commit_acknowledge_sync) begin
      commit_request_next = 1'b0;
    end else if (~commit_held & ~commit_request & ~commit_acknowledge_sync) begin
      commit_pending_next = 1'b0;
    end
  end

  always_comb begin
    snapshot_request_next = snapshot_request;
    snapshot_pending_next = snapshot_pending;
    snapshot_held_next = snapshot_held;
    if (reset) begin
      snapshot_request_next = 1'b0;
      snapshot_pending_next = 1'b0;
      snapshot_held_next = 1'b0;
    end else if (core_reset) begin
      snapshot_request_next = 1'b0;
      snapshot_pending_next = snapshot_pending | snapshot_start;
      snapshot_held_next = snapshot_pending | snapshot_start;
    end else if (snapshot_start | snapshot_raise) begin
      snapshot_request_next = 1'b1;
      snapshot_pending_next = 1'b1;
      snapshot_held_next = 1'b0;
    end else if (snapshot_copy) begin
      snapshot_request_next = 1'b0;
    end else if (~snapshot_held & ~snapshot_request & ~snapshot_acknowledge_sync) begin
      snapshot_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    commit_request <= commit_request_next;
    commit_pending <= commit_pending_next;
    commit_held <= commit_held_next;
    snapshot_request <= snapshot_request_next;
    snapshot_pending <= snapshot_pending_next;
    snapshot_held <= snapshot_held_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_flush <= 1'b0;
    end else if (commit_start) begin
      shadow_flush <= ring_in_data[1];
    end
  end

  // shadow registers, written only while no commit is pending
  config_t shadow_next;

  assign shadow_write = register_write & ~commit_busy;

  always_comb begin
    shadow_next = shadow_config;
    if (shadow_write) begin
      case (packet_address)
        ADDRESS_BLEND_SHIFT: shadow_next.blend_shift = ring_in_data[2:0];
        ADDRESS_REPLACE_LOW: shadow_next.replace_threshold[7:0] = ring_in_data;
        ADDRESS_REPLACE_HIGH: shadow_next.replace_threshold[15:8] = ring_in_data;
        ADDRESS_FRAME_WIDTH: shadow_next.frame_width_tiles = ring_in_data[6:0];
        ADDRESS_HEIGHT_LOW: shadow_next.frame_height_lines[7:0] = ring_in_data;
        ADDRESS_HEIGHT_HIGH: shadow_next.frame_height_lines[10:8] = ring_in_data[2:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_config <= CONFIG_RESET;
    end else begin
      shadow_config <= shadow_next;
    end
  end

  // snapshot registers, loaded once the clk side has acknowledged
  logic        snapshot_clk;
  logic [15:0] tile_count;
  logic [15:0] temporal_count;
  logic [15:0] spatial_count;
  logic [15:0] unfilled_count;
  logic [4:0]  status;

  thf_clock_gate snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_copy | reset),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset) begin
      tile_count <= '0;
      temporal_count <= '0;
      spatial_count <= '0;
      unfilled_count <= '0;
      status <= '0;
    end else begin
      tile_count <= snapshot_tile_count;
      temporal_count <= snapshot_temporal_count;
      spatial_count <= snapshot_spatial_count;
      unfilled_count <= snapshot_unfilled_count;
      status <= snapshot_status;
    end
  end

  // register value after this cycle's write
  logic [7:0] register_value;

  always_comb begin
    case (packet_address)
      ADDRESS_CONTROL: register_value = {5'd0, snapshot_pending_next | snapshot_acknowledge_sync, 1'b0, commit_pending_next | commit_acknowledge_sync};
      ADDRESS_IDENTITY: register_value = IDENTITY;
      ADDRESS_BLEND_SHIFT: register_value = {5'd0, shadow_next.blend_shift};
      ADDRESS_REPLACE_LOW: register_value = shadow_next.replace_threshold[7:0];
      ADDRESS_REPLACE_HIGH: register_value = shadow_next.replace_threshold[15:8];
      ADDRESS_FRAME_WIDTH: register_value = {1'b0, shadow_next.frame_width_tiles};
      ADDRESS_HEIGHT_LOW: register_value = shadow_next.frame_height_lines[7:0];
      ADDRESS_HEIGHT_HIGH: register_value = {5'd0, shadow_next.frame_height_lines[10:8]};
      ADDRESS_TILE_LOW: register_value = tile_count[7:0];
      ADDRESS_TILE_HIGH: register_value = tile_count[15:8];
      ADDRESS_TEMPORAL_LOW: register_value = temporal_count[7:0];
      ADDRESS_TEMPORAL_HIGH: register_value = temporal_count[15:8];
      ADDRESS_SPATIAL_LOW: register_value = spatial_count[7:0];
      ADDRESS_SPATIAL_HIGH: register_value = spatial_count[15:8];
      ADDRESS_UNFILLED_LOW: register_value = unfilled_count[7:0];
      ADDRESS_UNFILLED_HIGH: register_value = unfilled_count[15:8];
      ADDRESS_STATUS: register_value = {3'd0, status};
      default: register_value = 8'd0;
    endcase
  end

  // outgoing byte
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (header_byte & ~header_done) begin
      if (header_hops == '0) begin
        out_byte[6] = 1'b1;
      end else begin
        out_byte[5:0] = header_hops - 1'b1;
      end
    end
    if (data_byte & packet_addressed) begin
      out_byte = register_value;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset | reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ring_out_data <= '0;
    end else if (ring_in_valid) begin
      ring_out_data <= out_byte;
    end
  end

endmodule
