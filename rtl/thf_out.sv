// Output unit. The lanes' results are collected into tile rows of eight beats, each complete row goes
// through the spatial fallback, and every pixel then gets its output RGB and tag before the row is
// written into one of the row slots that feed m_axis. The input admits a pair only against one of
// OUTPUT_PAIRS credits, and we return a credit on pair_released for each beat sent, so the slots
// never overflow and the results are never stalled.
module thf_out
  import thf_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        test_enable,

  // results from the lanes
  input  logic        result_valid,
  input  logic        result_last,
  input  logic [6:0]  result_beat,
  input  pixel_t      result_pixel [2],
  input  logic [1:0]  result_inside,
  input  logic [1:0]  result_temporal,
  input  rgb_t        result_background [2],

  // pixels out
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,

  // credits, counters and status
  output logic        pair_released,
  output logic [1:0]  count_temporal,
  output logic [1:0]  count_spatial,
  output logic [1:0]  count_unfilled,
  output logic        output_empty
);

  // A row written by the fallback finds at most the partly sent head row and two full rows in the
  // slots, because all of them together hold no more than OUTPUT_PAIRS pairs.
  localparam int SLOTS = (OUTPUT_PAIRS + ROW_BEATS - 1) / ROW_BEATS;
  localparam int BEAT_BITS = 64;

  typedef struct packed {
    logic                  temporal;
    logic                  spatial;
    logic                  candidate;
    logic [DEPTH_BITS-1:0] depth;
    rgb_t                  rgb;
  } row_pixel_t;

  // incoming pair
  row_pixel_t [1:0] incoming;
  logic             row_end;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      incoming[p].temporal = result_temporal[p];
      incoming[p].spatial = result_pixel[p].hole & result_inside[p] & ~result_temporal[p];
      incoming[p].candidate = ~result_pixel[p].hole;
      incoming[p].depth = result_pixel[p].depth;
      incoming[p].rgb = result_temporal[p] ? result_background[p] : result_pixel[p].rgb;
    end
  end

  assign row_end = result_valid & (result_beat[2:0] == 3'(ROW_BEATS - 1));

  always_ff @(posedge clk) begin
    if (~reset & result_valid) begin
      assert (result_last == (result_beat == 7'(TILE_BEATS - 1)));
    end
  end

  // collect buffer for the first seven beats of a row
  row_pixel_t [1:0] collect [ROW_BEATS-1];

  for (genvar b = 0; b < ROW_BEATS - 1; b++) begin : collect_beat
    logic             collect_clk;
    row_pixel_t [1:0] beat_pixels;

    thf_clock_gate collect_gate (
      .clk         (clk),
      .enable      (result_valid & (result_beat[2:0] == 3'(b))),
      .test_enable (test_enable),
      .gated_clk   (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      beat_pixels <= incoming;
    end

    assign collect[b] = beat_pixels;
  end

  // row register, loaded with the collect buffer and the eighth beat
  row_pixel_t [TILE_SIZE-1:0] row;
  logic                       row_last;
  logic                       row_clk;

  thf_clock_gate row_gate (
    .clk         (clk),
    .enable      (row_end),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int b = 0; b < ROW_BEATS - 1; b++) begin
      row[2*b] <= collect[b][0];
      row[2*b+1] <= collect[b][1];
    end
    row[TILE_SIZE-2] <= incoming[0];
    row[TILE_SIZE-1] <= incoming[1];
    row_last <= result_last;
  end

  // row progress
  logic row_ready;
  logic collecting;
  logic row_pending;
  logic fill_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_ready <= 1'b0;
      collecting <= 1'b0;
      row_pending <= 1'b0;
    end else begin
      row_ready <= row_end;
      if (result_valid) begin
        collecting <= ~row_end;
      end
      if (row_end) begin
        row_pending <= 1'b1;
      end else if (fill_valid) begin
        row_pending <= 1'b0;
      end
    end
  end

  // spatial fallback; the row register holds the row for at least eight cycles
  logic [TILE_SIZE-1:0]                 row_candidate;
  logic [TILE_SIZE-1:0][DEPTH_BITS-1:0] row_depth;
  rgb_t [TILE_SIZE-1:0]                 row_rgb;
  logic [TILE_SIZE-1:0]                 fill_found;
  rgb_t [TILE_SIZE-1:0]                 fill_rgb;

  always_comb begin
    for (int i = 0; i < TILE_SIZE; i++) begin
      row_candidate[i] = row[i].candidate;
      row_depth[i] = row[i].depth;
      row_rgb[i] = row[i].rgb;
    end
  end

  thf_fallback fallback (
    .clk        (clk),
    .reset      (reset),
    .row_valid  (row_ready),
    .candidate  (row_candidate),
    .depth      (row_depth),
    .rgb        (row_rgb),
    .fill_valid (fill_valid),
    .fill_found (fill_found),
    .fill_rgb   (fill_rgb)
  );

  // output selection
  out_pixel_t [TILE_SIZE-1:0] out_row;

  always_comb begin
    for (int i = 0; i < TILE_SIZE; i++) begin
      if (row[i].spatial) begin
        out_row[i].tag = fill_found[i] ? TAG_SPATIAL : TAG_UNFILLED;
        out_row[i].rgb = fill_rgb[i];
      end else begin
        out_row[i].tag = row[i].temporal ? TAG_TEMPORAL : TAG_INPUT;
        out_row[i].rgb = row[i].rgb;
      end
    end
  end

  // row slots
  logic [ROW_BEATS-1:0][BEAT_BITS-1:0] slot_data [SLOTS];
  logic [SLOTS-1:0]                    slot_last;
  logic [SLOTS-1:0]                    slot_full;
  logic [SLOTS-1:0]                    write_slot;
  logic [SLOTS-1:0]                    read_slot;
  logic [2:0]                          read_beat;

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic                                slot_clk;
    logic [ROW_BEATS-1:0][BEAT_BITS-1:0] row_beats;
    logic                                tile_end;

    thf_clock_gate slot_gate (
      .clk         (clk),
      .enable      (fill_valid & write_slot[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row_beats <= out_row;
      tile_end <= row_last;
    end

    assign slot_data[s] = row_beats;
    assign slot_last[s] = tile_end;
  end

  always_ff @(posedge clk) begin
    if (~reset & fill_valid) begin
      assert ((slot_full & write_slot) == '0);
    end
  end

  // slot read into the port register
  logic                 beat_available;
  logic                 port_load;
  logic                 beat_take;
  logic                 beat_release;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_last;

  assign beat_available = |(slot_full & read_slot);
  assign port_load = ~m_axis_tvalid | m_axis_tready;
  assign beat_take = port_load & beat_available;
  assign beat_release = beat_take & (read_beat == 3'(ROW_BEATS - 1));

  always_comb begin
    beat_data = '0;
    beat_last = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      beat_data = beat_data | ({BEAT_BITS{read_slot[s]}} & slot_data[s][read_beat]);
      beat_last = beat_last | (read_slot[s] & slot_last[s]);
    end
    beat_last = beat_last & (read_beat == 3'(ROW_BEATS - 1));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full <= '0;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      read_beat <= '0;
    end else begin
      slot_full <= (slot_full & ~({SLOTS{beat_release}} & read_slot)) | ({SLOTS{fill_valid}} & write_slot);
      if (fill_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (beat_release) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      if (beat_take) begin
        read_beat <= read_beat + 1'b1;
      end
    end
  end

  // m_axis port register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (port_load) begin
      m_axis_tvalid <= beat_available;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tlast <= 1'b0;
    end else if (beat_take) begin
      m_axis_tlast <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      m_axis_tdata <= beat_data;
    end
  end

  // credit return and fill counters
  logic       beat_sent;
  logic [1:0] sent_tag [2];

  assign beat_sent = m_axis_tvalid & m_axis_tready;
  assign sent_tag[0] = m_axis_tdata[31:30];
  assign sent_tag[1] = m_axis_tdata[63:62];

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_released <= 1'b0;
      count_temporal <= '0;
      count_spatial <= '0;
      count_unfilled <= '0;
    end else begin
      pair_released <= beat_sent;
      for (int p = 0; p < 2; p++) begin
        count_temporal[p] <= beat_sent & (sent_tag[p] == TAG_TEMPORAL);
        count_spatial[p] <= beat_sent & (sent_tag[p] == TAG_SPATIAL);
        count_unfilled[p] <= beat_sent & (sent_tag[p] == TAG_UNFILLED);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_empty <= 1'b1;
    end else begin
      output_empty <= ~(result_valid | collecting | row_pending | (|slot_full) | m_axis_tvalid);
    end
  end

endmodule
