`timescale 1ns/1ps
// Meshwork-THF top-level testbench; +test=NAME selects the run
module meshwork_thf_tb;

  localparam int MAX_TILES = 80;
  localparam int MAX_BEATS = MAX_TILES * 128;
  localparam int INFO_WORDS = 64;
  localparam int CONFIG_SLOT = 8;
  localparam int MARKER_SLOT = 32;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 1.237;
  localparam real WATCHDOG_NS = 60000.0;
  // a commit held over a core reset: three ring edges to leave the reset, then the handshake
  localparam real HELD_COMMIT_NS = 15 * RING_PERIOD_NS;
  localparam int STALL_LIMIT = 8000;
  localparam int REPEATED_FLUSH_LATENCY = 400;
  localparam int SLOW_HANDSHAKES = 10;

  // registers of the ring
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] IDENTITY = 8'h01;
  localparam logic [7:0] BLEND_SHIFT = 8'h02;
  localparam logic [7:0] THRESHOLD_LOW = 8'h03;
  localparam logic [7:0] THRESHOLD_HIGH = 8'h04;
  localparam logic [7:0] FRAME_WIDTH = 8'h05;
  localparam logic [7:0] HEIGHT_LOW = 8'h06;
  localparam logic [7:0] HEIGHT_HIGH = 8'h07;
  localparam logic [7:0] TILE_COUNT = 8'h10;
  localparam logic [7:0] STATUS = 8'h18;

  localparam logic [7:0] COMMIT = 8'h01;
  localparam logic [7:0] FLUSH = 8'h02;
  localparam logic [7:0] SNAPSHOT = 8'h04;

  localparam logic [7:0] STATUS_TLAST = 8'h01;
  localparam logic [7:0] STATUS_VECTOR = 8'h02;
  localparam logic [7:0] STATUS_TILE = 8'h04;
  localparam logic [7:0] STATUS_FLUSH_BUSY = 8'h08;
  localparam logic [7:0] STATUS_IDLE = 8'h10;

  // clocks
  real period_ns = 0.943;
  real high_ns = 0.471;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // design
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [95:0]  s_axis_tdata = '0;
  logic [26:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         rf_req_valid;
  logic         rf_req_ready;
  logic [21:0]  rf_req_addr;
  logic         rf_valid;
  logic         rf_ready;
  logic [511:0] rf_data;
  logic         wb_valid;
  logic         wb_ready;
  logic [21:0]  wb_addr;
  logic [511:0] wb_data;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  meshwork_thf dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .rf_req_valid(rf_req_valid),
    .rf_req_ready(rf_req_ready),
    .rf_req_addr(rf_req_addr),
    .rf_valid(rf_valid),
    .rf_ready(rf_ready),
    .rf_data(rf_data),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_addr(wb_addr),
    .wb_data(wb_data),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  thf_tb_agent agent (
    .clk(clk),
    .rst_n(rst_n),
    .rf_req_valid(rf_req_valid),
    .rf_req_ready(rf_req_ready),
    .rf_req_addr(rf_req_addr),
    .rf_valid(rf_valid),
    .rf_ready(rf_ready),
    .rf_data(rf_data),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_addr(wb_addr),
    .wb_data(wb_data)
  );

  thf_tb_ring ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // case data
  string test_name;
  logic [31:0] info [0:INFO_WORDS-1];
  logic [123:0] stream [0:MAX_BEATS-1];
  logic [63:0] expect_beats [0:MAX_BEATS-1];
  int tile_total = 0;
  int beat_total = 0;

  // results
  int errors = 0;
  bit finishing = 1'b0;

  // input source
  int source_index = 0;
  int source_limit = 0;
  int source_restart = -1;
  int source_valid_percent = 100;
  longint tile_start_cycle [0:MAX_TILES-1];
  realtime tile_start_time [0:MAX_TILES-1];

  // output sink and scoreboard
  int expect_index = 0;
  int expect_restart = -1;
  int sink_ready_percent = 100;
  int sink_stall_percent = 0;
  int sink_stall_max = 40;
  int sink_stall_left = 0;
  bit sink_hold = 1'b0;
  int output_limit = MAX_BEATS;
  bit output_checks = 1'b0;
  bit output_waiting = 1'b0;
  logic [63:0] output_data_waiting;
  logic output_last_waiting;
  realtime last_output_time = 0.0;
  bit output_offered = 1'b0;

  // the block's counters as the testbench sees them since the last core reset
  int tiles_started = 0;
  int count_temporal = 0;
  int count_spatial = 0;
  int count_unfilled = 0;

  // core reset, in clk edges after the pin fell or rose
  longint clk_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit core_reset_seen = 1'b0;
  bit port_window = 1'b0;
  realtime core_fall_time = 0.0;

  // last snapshot
  logic [15:0] snapshot_counts [0:3];
  logic [7:0] snapshot_status;

  function automatic int roll();
    return int'($urandom_range(99));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
  endtask

  task automatic finish_run();
    int total;
    if (finishing) return;
    finishing = 1'b1;
    total = errors + agent.errors + ring.errors;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", total, test_name);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  function automatic string slot_text(input logic [31:0] value);
    return $sformatf("tag %0d rgb %0d,%0d,%0d", value[31:30], value[29:20], value[19:10], value[9:0]);
  endfunction

  // every accepted output beat against the model
  task automatic check_output_beat();
    logic [63:0] expected;
    if (expect_index >= beat_total) begin
      fail($sformatf("output beat %0d is beyond the stream", expect_index));
    end else if (expect_index >= source_index) begin
      fail($sformatf("output beat %0d left before its input beat was accepted", expect_index));
    end else begin
      expected = expect_beats[expect_index];
      if (m_axis_tdata !== expected || m_axis_tlast !== (expect_index % 128 == 127)) begin
        fail($sformatf("tile %0d beat %0d: %s | %s last %b, expected %s | %s last %b", expect_index / 128,
                       expect_index % 128, slot_text(m_axis_tdata[31:0]), slot_text(m_axis_tdata[63:32]),
                       m_axis_tlast, slot_text(expected[31:0]), slot_text(expected[63:32]),
                       expect_index % 128 == 127));
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      case (m_axis_tdata[32 * lane + 30 +: 2])
        2'd1: count_temporal++;
        2'd2: count_spatial++;
        2'd3: count_unfilled++;
        default: ;
      endcase
    end
    expect_index++;
    last_output_time = $realtime;
  endtask

  always @(negedge rst_n) core_fall_time = $realtime;

  always @(posedge clk) begin
    bit input_taken;
    bit output_taken;
    bit offer;
    bit reset_offers;

    clk_cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) core_high_edges++;
    end

    // No port transfers from the fourth edge after rst_n falls until three edges after it rises.
    port_window = core_reset_seen && ((!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges <= 3));
    input_taken = s_axis_tvalid && s_axis_tready;
    output_taken = m_axis_tvalid && m_axis_tready;
    if (port_window) begin
      if (s_axis_tready) fail("s_axis_tready is high while the block is in reset");
      if (rf_ready) fail("rf_ready is high while the block is in reset");
      if (m_axis_tvalid) fail("m_axis_tvalid is high while the block is in reset");
      if (rf_req_valid) fail("rf_req_valid is high while the block is in reset");
      if (wb_valid) fail("wb_valid is high while the block is in reset");
    end

    // input
    if (input_taken && !port_window) begin
      if (source_index % 128 == 0 && source_index / 128 < MAX_TILES) begin
        tile_start_cycle[source_index / 128] = clk_cycle;
        tile_start_time[source_index / 128] = $realtime;
        tiles_started++;
      end
      source_index++;
    end
    agent.input_beats = source_index;
    offer = input_taken || !s_axis_tvalid;
    if (source_restart >= 0) begin
      source_index = source_restart;
      source_restart = -1;
      offer = 1'b1;
    end
    if (offer) begin
      if (source_index < source_limit && source_index < beat_total && roll() < source_valid_percent) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= stream[source_index];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {$urandom, $urandom, $urandom};
        s_axis_tuser <= 27'($urandom);
        s_axis_tlast <= 1'($urandom);
      end
    end

    // output
    if (output_taken && output_checks && !port_window) check_output_beat();
    if (output_checks && rst_n && output_waiting) begin
      if (!m_axis_tvalid || m_axis_tdata !== output_data_waiting || m_axis_tlast !== output_last_waiting)
        fail("m_axis_tvalid, tdata or tlast changed before the beat was taken");
    end
    output_offered = rst_n && m_axis_tvalid;
    output_waiting = rst_n && m_axis_tvalid && !m_axis_tready;
    output_data_waiting = m_axis_tdata;
    output_last_waiting = m_axis_tlast;
    if (expect_restart >= 0) begin
      expect_index = expect_restart;
      expect_restart = -1;
    end

    if (!rst_n) begin
      tiles_started = 0;
      count_temporal = 0;
      count_spatial = 0;
      count_unfilled = 0;
    end

    // m_axis_tready stays high through a reset, as an offer that the block must not take
    reset_offers = output_checks && core_reset_seen && (!rst_n || core_high_edges <= 3);
    if (sink_stall_left > 0) sink_stall_left--;
    else if (roll() < sink_stall_percent) sink_stall_left = $urandom_range(sink_stall_max, 10);
    if (!output_checks) m_axis_tready <= 1'b0;
    else if (reset_offers) m_axis_tready <= 1'b1;
    else m_axis_tready <= !sink_hold && expect_index < output_limit && sink_stall_left == 0 && roll() < sink_ready_percent;

    if (errors + agent.errors + ring.errors >= 10) finish_run();
  end

  // helpers

  function automatic int config_field(input int slot, input int field);
    return int'(info[CONFIG_SLOT + 4 * slot + field]);
  endfunction

  function automatic int marker(input int slot);
    return int'(info[MARKER_SLOT + slot]);
  endfunction

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int i = 0; i < INFO_WORDS; i++) info[i] = '0;
    $readmemh($sformatf("tests/cases/%s_info.hex", test_name), info);
    $readmemh($sformatf("tests/cases/%s_stream.hex", test_name), stream);
    $readmemh($sformatf("tests/cases/%s_expect.hex", test_name), expect_beats);
    tile_total = int'(info[1]);
    beat_total = 128 * tile_total;
    if (tile_total == 0 || tile_total > MAX_TILES) begin
      fail($sformatf("run %s: no case data (tests/cases/%s_info.hex)", test_name, test_name));
      finish_run();
    end
    agent.load(test_name, info[0], int'(info[3]), info[6][7:0]);
    $display("run %s: %0d tiles, clk period %0.3f ns", test_name, tile_total, period_ns);
  endtask

  task automatic expect_byte(input logic [7:0] actual, input logic [7:0] expected, input string what);
    if (actual !== expected) fail($sformatf("%s: 0x%02x, expected 0x%02x", what, actual, expected));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] expected);
    logic [7:0] value;
    ring.read_register(address, value);
    expect_byte(value, expected, $sformatf("register 0x%02x", address));
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [7:0] data, input logic [7:0] expected);
    logic [7:0] value;
    ring.write_register(address, data, value);
    expect_byte(value, expected, $sformatf("write of 0x%02x to register 0x%02x returned", data, address));
  endtask

  // shadow registers of configuration slot, in one run of packets
  task automatic write_config(input int slot, input bit blend_only = 1'b0);
    logic [7:0] values [0:5];
    logic [7:0] masks [0:5];
    int count;
    values[0] = 8'(config_field(slot, 0));
    values[1] = 8'(config_field(slot, 1));
    values[2] = 8'(config_field(slot, 1) >> 8);
    values[3] = 8'(config_field(slot, 2));
    values[4] = 8'(config_field(slot, 3));
    values[5] = 8'(config_field(slot, 3) >> 8);
    masks = '{8'h07, 8'hFF, 8'hFF, 8'h7F, 8'hFF, 8'h07};
    count = blend_only ? 3 : 6;
    for (int k = 0; k < count; k++) begin
      ring.transmit[3 * k] = 8'h00;
      ring.transmit[3 * k + 1] = BLEND_SHIFT + 8'(k);
      ring.transmit[3 * k + 2] = values[k];
    end
    ring.packets(count);
    for (int k = 0; k < count; k++) begin
      ring.check_returned(k);
      expect_byte(ring.receive[3 * k + 2], values[k] & masks[k], $sformatf("write to register 0x%02x returned", 2 + k));
    end
  endtask

  // bytes given most significant first, as they go on the ring
  task automatic load_transmit(input logic [8*32-1:0] bytes, input int count);
    for (int k = 0; k < count; k++) ring.transmit[k] = bytes[8 * (count - 1 - k) +: 8];
  endtask

  task automatic geometry(input int slot);
    agent.frame_width_tiles = config_field(slot, 2);
    agent.frame_height_lines = config_field(slot, 3);
  endtask

  // writes CONTROL; returns the time at which the block took its data byte
  task automatic control(input logic [7:0] command, output realtime taken);
    logic [7:0] value;
    ring.write_register(CONTROL, command, value);
    taken = ring.data_time;
    if ((command[0] || command[1]) && !value[0]) fail($sformatf("CONTROL write 0x%02x returned 0x%02x, commit not pending", command, value));
    if (command[2] && !value[2]) fail($sformatf("CONTROL write 0x%02x returned 0x%02x, snapshot not pending", command, value));
    if (value[1] || value[7:3] != 0) fail($sformatf("CONTROL returned 0x%02x", value));
  endtask

  // polls CONTROL until the bit clears; a bound above zero is the longest time allowed after since
  task automatic wait_control_clear(input int position, input realtime since, input real bound_ns);
    logic [7:0] value;
    for (int k = 0; k < 40; k++) begin
      ring.read_register(CONTROL, value);
      if (!value[position]) return;
      if (bound_ns > 0.0 && ring.data_time - since >= bound_ns) begin
        fail($sformatf("CONTROL bit %0d still set %0.1f ns after the write", position, ring.data_time - since));
        return;
      end
    end
    fail($sformatf("CONTROL bit %0d never cleared", position));
  endtask

  // a commit is copied and acknowledged in less than 10 ring cycles
  task automatic commit(input bit flush = 1'b0);
    realtime taken;
    control(flush ? FLUSH : COMMIT, taken);
    wait_control_clear(0, taken, 10 * RING_PERIOD_NS);
  endtask

  task automatic snapshot();
    realtime taken;
    control(SNAPSHOT, taken);
    wait_control_clear(2, taken, 0.0);
    read_snapshot();
  endtask

  task automatic read_snapshot();
    for (int k = 0; k < 9; k++) begin
      ring.transmit[3 * k] = 8'h80;
      ring.transmit[3 * k + 1] = TILE_COUNT + 8'(k);
      ring.transmit[3 * k + 2] = 8'($urandom);
    end
    ring.packets(9);
    for (int k = 0; k < 9; k++) ring.check_returned(k);
    for (int k = 0; k < 4; k++) snapshot_counts[k] = {ring.receive[6 * k + 5], ring.receive[6 * k + 2]};
    snapshot_status = ring.receive[26];
  endtask

  task automatic check_status(input logic [7:0] expected, input logic [7:0] mask);
    if ((snapshot_status & mask) !== (expected & mask))
      fail($sformatf("STATUS 0x%02x, expected 0x%02x under mask 0x%02x", snapshot_status, expected, mask));
  endtask

  task automatic check_counters(input bit tiles = 1'b1);
    if (tiles && snapshot_counts[0] !== 16'(tiles_started))
      fail($sformatf("TILE_COUNT %0d, %0d tiles started", snapshot_counts[0], tiles_started));
    if (snapshot_counts[1] !== 16'(count_temporal))
      fail($sformatf("TEMPORAL_COUNT %0d, %0d pixels sent with tag 1", snapshot_counts[1], count_temporal));
    if (snapshot_counts[2] !== 16'(count_spatial))
      fail($sformatf("SPATIAL_COUNT %0d, %0d pixels sent with tag 2", snapshot_counts[2], count_spatial));
    if (snapshot_counts[3] !== 16'(count_unfilled))
      fail($sformatf("UNFILLED_COUNT %0d, %0d pixels sent with tag 3", snapshot_counts[3], count_unfilled));
  endtask

  // Idle means no pixel in the block and every write-back accepted; snapshots are repeated until then.
  task automatic wait_idle();
    repeat (100) @(posedge clk);
    for (int k = 0; k < 40; k++) begin
      snapshot();
      if ((snapshot_status & (STATUS_IDLE | STATUS_FLUSH_BUSY)) == STATUS_IDLE) return;
      #200.0;
    end
    fail($sformatf("the block did not become idle, STATUS 0x%02x", snapshot_status));
    finish_run();
  endtask

  task automatic wait_outputs(input int beat_index);
    int last;
    longint since;
    last = expect_index;
    since = clk_cycle;
    while (expect_index < beat_index) begin
      @(posedge clk);
      if (expect_index != last) begin
        last = expect_index;
        since = clk_cycle;
      end else if (clk_cycle - since > STALL_LIMIT) begin
        fail($sformatf("output stopped at beat %0d, waiting for beat %0d", expect_index, beat_index));
        finish_run();
      end
    end
  endtask

  task automatic wait_source(input int beat_index);
    int last;
    longint since;
    last = source_index;
    since = clk_cycle;
    while (source_index < beat_index) begin
      @(posedge clk);
      if (source_index != last) begin
        last = source_index;
        since = clk_cycle;
      end else if (clk_cycle - since > STALL_LIMIT) begin
        fail($sformatf("input stopped at beat %0d, waiting for beat %0d", source_index, beat_index));
        finish_run();
      end
    end
  endtask

  task automatic wait_outstanding(input int count);
    longint since;
    since = clk_cycle;
    while (agent.outstanding() < count) begin
      @(posedge clk);
      if (clk_cycle - since > STALL_LIMIT) begin
        fail($sformatf("fewer than %0d refill requests outstanding", count));
        finish_run();
      end
    end
  endtask

  task automatic wait_watch();
    longint since;
    since = clk_cycle;
    while (!agent.watch_hit) begin
      @(posedge clk);
      if (clk_cycle - since > STALL_LIMIT) begin
        fail($sformatf("no refill request for %s, input at beat %0d, output at beat %0d, %0d requests outstanding",
                       agent.address_text(agent.watch_address), source_index, expect_index, agent.outstanding()));
        finish_run();
      end
    end
  endtask

  // returns in a cycle in which an output beat is offered, or after a while without one
  task automatic wait_output_offered();
    for (int k = 0; k < 2000 && !output_offered; k++) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // keeps a reset pin's edge away from the rising edges of both clocks
  task automatic guard_edges(input real ring_margin_ns);
    real clk_phase;
    real ring_phase;
    real now;
    for (int k = 0; k < 20; k++) begin
      now = $realtime;
      clk_phase = now - (period_ns - high_ns);
      clk_phase = clk_phase - period_ns * $floor(clk_phase / period_ns);
      ring_phase = now - RING_PHASE_NS;
      ring_phase = ring_phase - RING_PERIOD_NS * $floor(ring_phase / RING_PERIOD_NS);
      if (clk_phase > 0.03 && clk_phase < period_ns - 0.03 && ring_phase > ring_margin_ns &&
          ring_phase < RING_PERIOD_NS - ring_margin_ns) return;
      #0.05;
    end
  endtask

  task automatic pulse_reset(input bit core, input bit ring_domain, input real length_ns);
    guard_edges(0.3);
    if (core) rst_n = 1'b0;
    if (ring_domain) ring_rst_n = 1'b0;
    #(length_ns);
    guard_edges(0.03);
    if (core) rst_n = 1'b1;
    if (ring_domain) ring_rst_n = 1'b1;
  endtask

  // both resets from the start state, which gate-level runs make random
  task automatic start_run(input real length_ns);
    #2.1;
    ring.checks = 1'b1;
    agent.checks = 1'b1;
    pulse_reset(1'b1, 1'b1, length_ns);
    output_checks = 1'b1;
    ring.wait_after_rise(4);
  endtask

  task automatic agent_fast();
    agent.latency_min = 2;
    agent.latency_max = 40;
    agent.request_ready_percent = 100;
    agent.answer_gap_percent = 0;
    agent.writeback_ready_percent = 100;
    agent.writeback_stalls = 1'b0;
  endtask

  task automatic agent_slow();
    agent.latency_min = 60;
    agent.latency_max = 140;
    agent.request_ready_percent = 100;
    agent.answer_gap_percent = 20;
    agent.writeback_ready_percent = 100;
    agent.writeback_stalls = 1'b0;
  endtask

  task automatic agent_busy();
    agent.latency_min = 1;
    agent.latency_max = 110;
    agent.request_ready_percent = 70;
    agent.answer_gap_percent = 30;
    agent.writeback_ready_percent = 75;
    agent.writeback_stalls = 1'b1;
  endtask

  // configuration slot written and committed; the agent checks addresses against its frame
  task automatic configure(input int slot);
    write_config(slot);
    commit();
    geometry(slot);
  endtask

  task automatic send(input int last_tile);
    source_limit = 128 * last_tile;
  endtask

  task automatic restart(input int tile, input int last_tile = -1);
    source_limit = 128 * (last_tile < 0 ? tile : last_tile);
    source_restart = 128 * tile;
    expect_restart = 128 * tile;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic finish_stream(input logic [7:0] expected_status, input bit tiles = 1'b1);
    wait_outputs(beat_total);
    wait_idle();
    check_status(expected_status, 8'hFF);
    check_counters(tiles);
    agent.check_frame(test_name, int'(info[2]));
  endtask

  // raster rate, one tile start every 128 cycles from tile first to tile last
  task automatic check_tile_rate(input int first, input int last);
    longint interval;
    for (int t = first + 1; t <= last; t++) begin
      interval = tile_start_cycle[t] - tile_start_cycle[t - 1];
      if (interval > 128) fail($sformatf("tile %0d started %0d cycles after tile %0d, more than 128", t, interval, t - 1));
    end
  endtask

  // runs

  // Sustained raster streams: two views of three tile rows at full rate, then after a flush a frame of
  // another geometry whose refills are all answered as late as the rate allows.
  task automatic run_workload();
    real mean;
    int second;
    second = marker(0);
    configure(0);
    agent_fast();
    snapshot();
    check_status(8'h00, 8'h07);
    send(second);
    wait_outputs(128 * second);
    // The stream's first tile is a reload, and its first beat is accepted before the window is loaded,
    // so the mean runs from the second tile's start.
    mean = real'(tile_start_cycle[second - 1] - tile_start_cycle[1]) / real'(second - 2);
    check_tile_rate(1, second - 1);
    $display("FIGURE tile_cycles %0.2f", mean);
    $display("FIGURE workload_start_ns %0.1f", tile_start_time[0]);
    $display("FIGURE workload_end_ns %0.1f", last_output_time);

    // The bottom tile row has an odd number of lines, so evictions there take odd numbers of beats.
    // Answers come 38 cycles after each request, within the 40 that the rate is specified for.
    wait_idle();
    write_config(1);
    commit(1'b1);
    wait_idle();
    geometry(1);
    agent.latency_min = 38;
    agent.latency_max = 38;
    send(tile_total);
    wait_outputs(beat_total);
    check_tile_rate(second + 1, tile_total - 1);
    finish_stream(STATUS_IDLE);
  endtask

  // Motion vectors at the limits and beyond, frame edges, padding rows and same-word hazards, then
  // the tile-row and view turns of a 1920-pixel frame.
  task automatic run_vectors();
    longint interval;
    int last;
    configure(0);
    agent_fast();
    snapshot();
    check_status(8'h00, 8'h07);
    send(marker(0));
    wait_outputs(128 * marker(0));

    // Beat 127 of a row's last tile reads words right of the frame, which share their window words
    // with beat 0 of the next tile, so each turn must run back to back.
    wait_idle();
    write_config(1);
    commit(1'b1);
    wait_idle();
    geometry(1);
    send(tile_total);
    wait_outputs(beat_total);
    for (int k = 0; k < 3; k++) begin
      last = marker(1 + 2 * k);
      interval = tile_start_cycle[last + 1] - tile_start_cycle[last];
      $display("turn %0d: tile %0d started %0d cycles after tile %0d", k, last + 1, interval, last);
      if (interval != 128) fail($sformatf("tile %0d started %0d cycles after tile %0d, not back to back", last + 1,
                                         interval, last));
      check_tile_rate(last - 1, last);
    end
    commit(1'b1);
    finish_stream(STATUS_VECTOR | STATUS_IDLE);
  endtask

  // Backpressure on every port, with long write-back stalls while refills arrive, then write-back
  // stalls swept over the beats of every eviction, ending with reloads while refills are still held,
  // and last a tile row with a write-back stall in the middle of each beat column.
  task automatic run_backpressure();
    int bursts;
    configure(0);
    agent_busy();
    source_valid_percent = 85;
    sink_ready_percent = 80;
    sink_stall_percent = 2;
    sink_stall_max = 60;
    send(marker(0));
    wait_outputs(128 * marker(0));
    if (agent.stalls_with_refill == 0) fail("no write-back stall saw a refill beat arrive");
    $display("write-back stalls with refills arriving: %0d", agent.stalls_with_refill);

    // refill answers after 2 cycles, and wb_ready low only for one stall of 24 cycles in each beat column
    agent_fast();
    agent.latency_max = 2;
    agent.stall_sweep = 1'b1;
    source_valid_percent = 100;
    sink_ready_percent = 100;
    sink_stall_percent = 0;
    send(marker(1));
    wait_outputs(128 * marker(1));
    $display("swept write-back stalls: %0d, held beat last of its beat column: %0d", agent.swept_stalls,
             agent.stalls_at_column_turn);
    if (agent.stalls_at_column_turn == 0) fail("no swept stall held the last beat of a beat column");

    // a raster tile row with one stall in the middle of each beat column, while the lanes run
    agent.stall_sweep = 1'b0;
    agent.middle_stalls = 1'b1;
    bursts = agent.bursts_checked;
    send(tile_total);
    wait_outputs(beat_total);
    commit(1'b1);
    finish_stream(STATUS_IDLE);
    $display("stalls in the middle of a beat column: %0d, followed by four beats of the column: %0d",
             agent.middle_stall_count, agent.bursts_checked - bursts);
    if (agent.bursts_checked - bursts < 16) fail("fewer than 16 stalls were followed by four beats of their beat column");
    $display("write-back beats checked after long stalls: %0d runs of four", agent.bursts_checked);
  endtask

  // Malformed tiles, then a flush in the middle of a tile.
  task automatic run_malformed();
    realtime taken;
    configure(0);
    agent_fast();
    sink_ready_percent = 90;
    for (int segment = 0; segment < 3; segment++) begin
      send(marker(segment));
      wait_outputs(128 * marker(segment));
      wait_clk(300);
      snapshot();
      check_status(8'(marker(4 + segment)), 8'h07);
    end

    send(tile_total);
    wait_source(128 * marker(3) + 30);
    control(FLUSH, taken);
    wait_control_clear(0, taken, 10 * RING_PERIOD_NS);
    wait_outputs(beat_total);
    commit(1'b1);
    // TILE_COUNT is not compared, since whether a tile outside the frame counts as started is open
    finish_stream(STATUS_TLAST | STATUS_TILE | STATUS_IDLE, 1'b0);
  endtask

  // Register access, packets for other nodes, incomplete packets, commit and snapshot rules.
  task automatic ring_registers();
    realtime taken;
    logic [7:0] value;

    // reset values
    expect_register(CONTROL, 8'h00);
    expect_register(IDENTITY, 8'h7F);
    expect_register(BLEND_SHIFT, 8'h02);
    expect_register(THRESHOLD_LOW, 8'h00);
    expect_register(THRESHOLD_HIGH, 8'h01);
    expect_register(FRAME_WIDTH, 8'd120);
    expect_register(HEIGHT_LOW, 8'h38);
    expect_register(HEIGHT_HIGH, 8'h04);
    for (int address = 8'h08; address <= 8'h1F; address++) expect_register(8'(address), 8'h00);
    expect_register(8'h80, 8'h00);
    expect_register(8'hFF, 8'h00);

    // bits that a register lacks, read-only and empty addresses
    write_expect(BLEND_SHIFT, 8'hFF, 8'h07);
    write_expect(THRESHOLD_LOW, 8'hA5, 8'hA5);
    write_expect(THRESHOLD_HIGH, 8'h5A, 8'h5A);
    write_expect(FRAME_WIDTH, 8'hFF, 8'h7F);
    write_expect(HEIGHT_LOW, 8'hC3, 8'hC3);
    write_expect(HEIGHT_HIGH, 8'hFF, 8'h07);
    write_expect(IDENTITY, 8'h00, 8'h7F);
    write_expect(TILE_COUNT, 8'hFF, 8'h00);
    write_expect(STATUS, 8'hFF, 8'h00);
    write_expect(8'h08, 8'h55, 8'h00);
    write_expect(8'hFF, 8'h55, 8'h00);
    expect_register(8'h08, 8'h00);
    expect_register(BLEND_SHIFT, 8'h07);
    expect_register(FRAME_WIDTH, 8'h7F);
    expect_register(HEIGHT_HIGH, 8'h07);
    write_expect(CONTROL, 8'hF8, 8'h00);

    // packets for other nodes pass with hops one less, done packets pass unchanged, and none acts here
    load_transmit({8'h03, BLEND_SHIFT, 8'h05, 8'h81, IDENTITY, 8'h33, 8'h40, BLEND_SHIFT, 8'h01,
                   8'hC5, BLEND_SHIFT, 8'h66, 8'h7F, FRAME_WIDTH, 8'h09}, 15);
    ring.packets(5);
    for (int k = 0; k < 15; k++) begin
      logic [7:0] expected;
      expected = ring.transmit[k];
      if (k == 0) expected = 8'h02;
      if (k == 3) expected = 8'h80;
      expect_byte(ring.receive[k], expected, $sformatf("byte %0d of packets for other nodes", k));
    end
    expect_register(BLEND_SHIFT, 8'h07);
    expect_register(FRAME_WIDTH, 8'h7F);

    // A run that ends early leaves its last packet incomplete: passed on, never acted on. Its header
    // may leave with done set, since the node cannot know yet that the packet is short.
    load_transmit({8'h00, BLEND_SHIFT}, 2);
    ring.transfer(2);
    for (int k = 0; k < 2; k++) if (!ring.receive_valid[k]) fail("an incomplete packet was not passed on");
    if (ring.receive[0] !== 8'h00 && ring.receive[0] !== 8'h40) fail($sformatf("incomplete packet header 0x%02x", ring.receive[0]));
    expect_byte(ring.receive[1], BLEND_SHIFT, "address of an incomplete packet");
    load_transmit({8'h00, BLEND_SHIFT, 8'h03, 8'h00}, 4);
    ring.transfer(4);
    expect_byte(ring.receive[2], 8'h03, "write before an incomplete packet returned");
    load_transmit({8'h80, IDENTITY, 8'h00, 8'h00, FRAME_WIDTH}, 5);
    ring.transfer(5);
    expect_byte(ring.receive[2], 8'h7F, "read before an incomplete packet returned");
    load_transmit(8'h00, 1);
    ring.transfer(1);
    expect_register(BLEND_SHIFT, 8'h03);
    expect_register(FRAME_WIDTH, 8'h7F);

    // packets without a gap
    load_transmit({8'h00, BLEND_SHIFT, 8'h04, 8'h80, BLEND_SHIFT, 8'h00,
                   8'h00, FRAME_WIDTH, 8'h09, 8'h80, FRAME_WIDTH, 8'h00}, 12);
    ring.packets(4);
    for (int k = 0; k < 4; k++) ring.check_returned(k);
    expect_byte(ring.receive[5], 8'h04, "read right after a write");
    expect_byte(ring.receive[11], 8'h09, "read right after a write");

    // a write during a commit is ignored and returns the unchanged value; so is a second commit
    // The handshake needs at least four ring edges, so a packet right behind COMMIT always meets it
    // pending. One six cycles behind may already find it finished, so none is placed there.
    write_config(3);
    load_transmit({8'h00, CONTROL, COMMIT, 8'h00, BLEND_SHIFT, 8'h06}, 6);
    ring.packets(2);
    for (int k = 0; k < 2; k++) ring.check_returned(k);
    if (!ring.receive[2][0]) fail("COMMIT did not set commit pending");
    expect_byte(ring.receive[5], 8'(config_field(3, 0)), "write to BLEND_SHIFT during a commit returned");
    wait_control_clear(0, ring.sample_time[2], 10 * RING_PERIOD_NS);
    expect_register(BLEND_SHIFT, 8'(config_field(3, 0)));
    load_transmit({8'h00, CONTROL, COMMIT, 8'h00, CONTROL, COMMIT}, 6);
    ring.packets(2);
    for (int k = 0; k < 2; k++) ring.check_returned(k);
    if (!ring.receive[2][0]) fail("COMMIT did not set commit pending");
    if (!ring.receive[5][0]) fail("COMMIT during a commit returned commit pending clear");
    wait_control_clear(0, ring.sample_time[2], 10 * RING_PERIOD_NS);
    expect_register(BLEND_SHIFT, 8'(config_field(3, 0)));

    // commit and snapshot together, then a second snapshot while one is pending
    load_transmit({8'h00, CONTROL, COMMIT | SNAPSHOT, 8'h00, CONTROL, SNAPSHOT}, 6);
    ring.packets(2);
    if (ring.receive[2] !== 8'h05) fail($sformatf("COMMIT with SNAPSHOT returned 0x%02x", ring.receive[2]));
    if (!ring.receive[5][2]) fail("SNAPSHOT during a snapshot returned snapshot pending clear");
    taken = ring.sample_time[2];
    wait_control_clear(0, taken, 10 * RING_PERIOD_NS);
    wait_control_clear(2, taken, 0.0);
    snapshot();
    check_status(STATUS_IDLE, 8'hFF);
    check_counters();

    // a flush with an empty window reads back without the FLUSH bit
    control(FLUSH, taken);
    wait_control_clear(0, taken, 10 * RING_PERIOD_NS);
    ring.read_register(CONTROL, value);
    expect_byte(value, 8'h00, "CONTROL after a flush");
  endtask

  // Commits under output backpressure and at a tile's first beat: each tile takes one configuration.
  // Then snapshots and commits with clk slowed towards the lowest ratio to ring_clk.
  task automatic run_ring();
    realtime taken;
    realtime data_edge;
    int stalled_at;
    int ambiguous;
    int offset;
    logic [7:0] value;

    ring_registers();

    configure(0);
    agent_fast();
    write_config(1, 1'b1);

    // tile 1 stalls mid-tile with the output blocked; the commit must complete all the same
    source_limit = 128 * marker(0) + 100;
    wait_source(128 * marker(0) + 20);
    sink_hold = 1'b1;
    wait_clk(300);
    stalled_at = source_index;
    control(COMMIT, taken);
    wait_control_clear(0, taken, 10 * RING_PERIOD_NS);
    write_config(2, 1'b1);
    if (source_index >= 128 * (marker(0) + 1)) fail("the next tile started before the commit under backpressure");
    $display("commit under backpressure with the input stalled at beat %0d of tile %0d", stalled_at % 128, stalled_at / 128);
    sink_hold = 1'b0;

    // commits timed around the first beat of tile marker(1) + 2 r
    for (int repetition = 0; repetition < marker(2); repetition++) begin
      ambiguous = marker(1) + 2 * repetition;
      offset = marker(3 + repetition);
      source_limit = 128 * (ambiguous - 1) + 120;
      wait_source(128 * (ambiguous - 1) + 120);
      @(posedge ring_clk);
      data_edge = $realtime + 3 * RING_PERIOD_NS;
      fork
        ring.write_register(CONTROL, COMMIT, value);
        begin
          #(data_edge + (offset - 8) * period_ns - $realtime);
          source_limit = 128 * (ambiguous + 1) + 120;
        end
      join
      if (!value[0]) fail("COMMIT did not set commit pending");
      if (ring.data_time - data_edge > 0.001 || data_edge - ring.data_time > 0.001) fail("the commit's data byte was not taken at the expected edge");
      wait_control_clear(0, ring.data_time, 10 * RING_PERIOD_NS);
      write_config(repetition % 2 == 0 ? 1 : 2, 1'b1);
      wait_source(128 * ambiguous + 1);
      $display("commit %0d: tile %0d started %0.1f cycles after the commit's data byte", repetition, ambiguous,
               (tile_start_time[ambiguous] - data_edge) / period_ns);
    end

    send(tile_total);
    finish_stream(STATUS_IDLE);
    slow_clk_handshakes();
  endtask

  // Snapshots and commits with clk at 1.5 to 5.3 times ring_clk, each after a different wait. An
  // acknowledge released while its request is still high ends low at the rated clocks, where the
  // request always falls in a phase that hides it, but can end high at other ratios. This comes last
  // in its run, since guard_edges assumes one clk period throughout.
  task automatic slow_clk_handshakes();
    realtime taken;
    real periods [0:3] = '{6.6, 4.3, 3.1, 1.9};

    foreach (periods[p]) begin
      wait_clk(1);
      period_ns = periods[p];
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      wait_clk(4);
      for (int k = 0; k < SLOW_HANDSHAKES; k++) begin
        repeat (k) @(posedge ring_clk);
        control(SNAPSHOT, taken);
        wait_control_clear(2, taken, 0.0);
        control(COMMIT, taken);
        wait_control_clear(0, taken, 0.0);
      end
      read_snapshot();
      check_status(STATUS_IDLE, 8'hFF);
      check_counters();
      $display("%0d snapshots and commits with a clk period of %0.1f ns", SLOW_HANDSHAKES, period_ns);
    end
  endtask

  // Core reset alone in mid-traffic, then with refill requests outstanding, then a whole frame, then
  // a frame one line high.
  task automatic run_reset_core();
    logic [15:0] kept_tiles;
    int offered;
    int offered_beat;
    int one_line;
    configure(0);
    agent_slow();
    send(marker(0) + 1);
    wait_source(128 * marker(0) + 40);
    wait_outstanding(1);
    fork
      pulse_reset(1'b1, 1'b0, 50.0);
      begin
        // the ring works through a core reset
        #5.0;
        expect_register(IDENTITY, 8'h7F);
      end
    join
    geometry(1);
    agent_fast();
    // the next tile is offered from the first cycle after the reset
    restart(marker(1), marker(2));
    if (agent.resets_with_outstanding != 1) fail("the first core reset found no refill outstanding");

    wait_outputs(128 * marker(2));
    expect_register(BLEND_SHIFT, 8'(config_field(0, 0)));
    expect_register(FRAME_WIDTH, 8'(config_field(0, 2)));
    commit(1'b1);
    wait_idle();
    check_status(STATUS_TLAST | STATUS_IDLE, 8'hFF);
    check_counters();
    kept_tiles = snapshot_counts[0];
    geometry(0);

    // second reset while refills are outstanding
    agent_slow();
    restart(marker(2), marker(2) + 1);
    wait_outstanding(4);
    pulse_reset(1'b1, 1'b0, 60.0);
    restart(marker(3));
    if (agent.resets_with_outstanding != 2) fail("the second core reset found no refill outstanding");
    expect_register(TILE_COUNT, kept_tiles[7:0]);
    expect_register(STATUS, STATUS_TLAST | STATUS_IDLE);
    snapshot();
    check_status(STATUS_IDLE, 8'hFF);
    check_counters();
    agent_fast();
    commit();

    // a frame of a multiple of 16 lines through its bottom tile row, then the next view, then a flush
    send(marker(4));
    wait_outputs(128 * marker(4));
    commit(1'b1);
    wait_idle();
    check_status(STATUS_IDLE, 8'hFF);
    check_counters();

    // tile rows 63 and 64 under the reset values, which the shadows then hold too
    pulse_reset(1'b1, 1'b0, 4 * RING_PERIOD_NS);
    geometry(1);
    write_config(1);
    send(marker(5));
    wait_outputs(128 * marker(5));
    commit(1'b1);
    wait_idle();

    // Core resets with the refill of one window beat outstanding, each followed at once by the tile.
    // A reload keeps the beat columns that the window still holds, so each point starts from a
    // reset, which empties the window and loses nothing because these tiles change no word.
    agent.latency_min = 6;
    for (int point = 0; point < marker(6); point++) begin
      int cut;
      int resets;
      cut = marker(5) + 2 * point;
      pulse_reset(1'b1, 1'b0, 4 * RING_PERIOD_NS);
      agent.watch_address = 22'(marker(7 + point));
      agent.watch_hit = 1'b0;
      send(cut + 1);
      wait_watch();
      resets = agent.resets_with_outstanding;
      pulse_reset(1'b1, 1'b0, 4 * RING_PERIOD_NS);
      restart(cut + 1, cut + 2);
      if (agent.resets_with_outstanding != resets + 1)
        fail($sformatf("no refill outstanding at the reset after the request for %s", agent.address_text(agent.watch_address)));
      wait_outputs(128 * (cut + 2));
    end

    // A core reset while beat 57 of a tile is offered. The source starts again at beat 0 of a fresh
    // tile, whose first beat carries the header, and two whole tiles follow.
    offered = marker(7 + marker(6));
    offered_beat = marker(8 + marker(6));
    source_limit = 128 * offered + offered_beat;
    wait_source(128 * offered + offered_beat);
    #0.05;
    source_limit = 128 * offered + offered_beat + 1;
    @(posedge clk);
    #0.05;
    if (!s_axis_tvalid || source_index != 128 * offered + offered_beat)
      fail($sformatf("beat %0d of tile %0d is not offered before the reset", offered_beat, offered));
    pulse_reset(1'b1, 1'b0, 4 * RING_PERIOD_NS);
    $display("core reset with beat %0d of tile %0d offered, %0d beats of it accepted", offered_beat, offered,
             source_index - 128 * offered);
    restart(offered + 1, offered + 3);
    wait_outputs(128 * (offered + 3));
    commit(1'b1);
    wait_idle();
    check_status(STATUS_IDLE, 8'hFF);
    check_counters();

    // A frame one line high after a core reset. Each beat column of its window is one write-back beat,
    // so the beat column that the first tile leaves behind is written back as a single beat with no
    // other eviction in flight. The input pauses after that tile, and the block must still write the
    // beat back and become idle. The rest of the frame runs at the full rate, and its last tile starts
    // the write-back of the window without a flush.
    one_line = marker(9 + marker(6));
    pulse_reset(1'b1, 1'b0, 4 * RING_PERIOD_NS);
    configure(3);
    $display("frame one line high after a core reset: tile %0d, a pause, then tiles %0d to %0d", one_line,
             one_line + 1, one_line + config_field(3, 2) - 1);
    send(one_line + 1);
    wait_outputs(128 * (one_line + 1));
    wait_idle();
    send(one_line + config_field(3, 2));
    wait_outputs(128 * (one_line + config_field(3, 2)));
    check_tile_rate(one_line + 1, one_line + config_field(3, 2) - 1);
    wait_idle();
    check_status(STATUS_IDLE, 8'hFF);
    check_counters();

    held_commits(2, 1, 10 + marker(6));
    finish_stream(STATUS_TILE | STATUS_IDLE, 1'b0);
  endtask

  // one point of a reset sweep: a commit of slot, then the reset offset_ps after its data byte
  task automatic sweep_point(input bit core, input bit ring_domain, input int slot, input int offset_ps,
                             input int probe_tile);
    realtime data_edge;
    realtime rise;
    // only a ring reset alone lets a copy made before it stand, so the shadows must then hold slot
    if (ring_domain && !core) write_config(slot);
    @(posedge ring_clk);
    data_edge = $realtime + 3 * RING_PERIOD_NS;
    fork
      begin
        load_transmit({8'h00, CONTROL, COMMIT}, 3);
        ring.transfer(3);
      end
      begin
        #(data_edge + offset_ps / 1000.0 - $realtime);
        pulse_reset(core, ring_domain, 4 * RING_PERIOD_NS);
        rise = $realtime;
      end
    join
    if (core) restart(probe_tile);

    // The first packet after the reset is taken at the fourth ring edge after ring_rst_n rises. A ring
    // reset drops the commit. A core reset alone holds it when it is still pending as the reset
    // reaches the ring side, so it may still be pending here, and it completes within the bound.
    if (ring_domain) ring.wait_after_rise(3);
    else repeat (4) @(posedge ring_clk);
    if (ring_domain) expect_register(CONTROL, 8'h00);
    else wait_control_clear(0, rise, HELD_COMMIT_NS);
    expect_register(BLEND_SHIFT, ring_domain ? 8'h02 : 8'(config_field(slot, 0)));
    if (ring_domain) write_config(slot);
    commit();

    // a tile outside the frame of slot passes unchanged, but would be filled under the reset values
    send(probe_tile + 1);
    wait_outputs(128 * (probe_tile + 1));
  endtask

  // Ring reset alone in mid-traffic, then a sweep of minimum-length ring resets over a commit.
  task automatic run_reset_ring();
    configure(0);
    agent_fast();
    agent.answer_gap_percent = 20;
    send(marker(1));
    wait_source(256);
    snapshot();
    wait_source(128 * marker(0) + 30);

    // Two packets straddle the fall and are lost, and the next packet's header is taken at the fourth
    // edge after the pin rises.
    @(posedge ring_clk);
    fork
      begin
        load_transmit({8'h80, IDENTITY, 8'h00, 8'h00, BLEND_SHIFT, 8'h05}, 6);
        ring.transfer(6);
      end
      begin
        #(2.5 * RING_PERIOD_NS);
        pulse_reset(1'b0, 1'b1, 5 * RING_PERIOD_NS);
      end
    join
    ring.wait_after_rise(3);
    expect_register(IDENTITY, 8'h7F);
    expect_register(CONTROL, 8'h00);
    expect_register(BLEND_SHIFT, 8'h02);
    expect_register(THRESHOLD_HIGH, 8'h01);
    expect_register(FRAME_WIDTH, 8'd120);
    expect_register(HEIGHT_LOW, 8'h38);
    expect_register(TILE_COUNT, 8'h00);
    expect_register(STATUS, 8'h00);

    // the stream goes on with the configuration that was active; the new one starts at a tile boundary
    wait_source(128 * marker(1));
    configure(1);
    send(marker(2));
    wait_outputs(128 * marker(2));
    wait_idle();
    check_status(STATUS_IDLE, 8'hFF);
    check_counters();

    for (int point = 0; point < marker(3); point++)
      sweep_point(1'b0, 1'b1, 1, marker(4 + point), marker(2) + point);
    finish_stream(STATUS_TILE | STATUS_IDLE, 1'b0);
  endtask

  // scenario of the configuration handshake: commits, then one reset alone in mid-traffic
  task automatic config_scenario(input int scenario);
    int first;
    int cut;
    bit ring_alone;
    first = scenario * marker(0);
    cut = first + marker(1);
    ring_alone = scenario < 2;

    write_config(0);
    for (int k = 0; k < marker(2 + scenario); k++) commit();
    geometry(0);
    restart(first);
    send(cut + 1);
    wait_source(128 * cut + 50);
    if (ring_alone) begin
      pulse_reset(1'b0, 1'b1, 50.0);
      send(first + marker(0));
      wait_outputs(128 * (first + marker(0)));
      expect_register(FRAME_WIDTH, 8'd120);
      wait_idle();
    end else begin
      wait_output_offered();
      pulse_reset(1'b1, 1'b0, 50.0);
      geometry(1);
      restart(cut + 1, first + marker(0));
      wait_outputs(128 * (first + marker(0)));
      commit(1'b1);
      wait_idle();
      geometry(0);
    end
    check_status(STATUS_IDLE, 8'hFF);
    check_counters();
  endtask

  // Each reset alone after an odd and an even number of commits.
  task automatic run_reset_config();
    agent_fast();
    for (int scenario = 0; scenario < 4; scenario++) begin
      if (scenario > 0) begin
        pulse_reset(1'b1, 1'b1, 4 * RING_PERIOD_NS);
        ring.wait_after_rise(4);
      end
      config_scenario(scenario);
    end
    agent.check_frame(test_name, int'(info[2]));
  endtask

  // Minimum-length resets from a random start, then core and both resets swept over a commit.
  task automatic run_reset_min();
    int probe_tile;
    configure(0);
    agent_fast();
    send(marker(0));
    wait_outputs(128 * marker(0));
    probe_tile = marker(0);
    for (int point = 0; point < marker(1); point++) begin
      sweep_point(1'b1, 1'b0, 0, marker(2 + point), probe_tile);
      probe_tile++;
    end
    for (int point = 0; point < marker(1); point++) begin
      sweep_point(1'b1, 1'b1, 0, marker(2 + marker(1) + point), probe_tile);
      probe_tile++;
    end
    finish_stream(STATUS_TILE | STATUS_IDLE, 1'b0);
  endtask

  // A snapshot after a core reset must be seen to change registers 0x10 to 0x18, so the one before the
  // reset has to read otherwise: a counter above zero when asked for, or else at least STATUS.
  task automatic snapshot_before_reset(input bit require_count);
    bit counts_clear;
    snapshot();
    counts_clear = snapshot_counts[0] == 0 && snapshot_counts[1] == 0 && snapshot_counts[2] == 0 &&
                   snapshot_counts[3] == 0;
    if (require_count && counts_clear) fail("every counter reads zero before the core reset");
    else if (counts_clear && snapshot_status == STATUS_IDLE)
      fail("registers 0x10 to 0x18 read the cleared values before the core reset");
  endtask

  // a snapshot held over a core reset copies the cleared counters and STATUS
  task automatic check_reset_snapshot(input realtime rise);
    wait_control_clear(2, rise, HELD_COMMIT_NS);
    read_snapshot();
    check_status(STATUS_IDLE, 8'hFF);
    for (int k = 0; k < 4; k++)
      if (snapshot_counts[k] !== 16'd0) fail($sformatf("counter %0d reads %0d after the core reset", k, snapshot_counts[k]));
  endtask

  // the probe tile of a point passes unchanged only under the committed width
  task automatic send_probe(inout int probe_tile);
    restart(probe_tile, probe_tile + 1);
    wait_outputs(128 * (probe_tile + 1));
    probe_tile++;
  endtask

  // Commits written during a core reset, in each of the first ring cycles after it, and pending when
  // it starts. Each stays pending until it completes after the reset, and the next tile then uses it.
  // A commit whose handshake completes before the reset reaches the ring side is cleared instead, and
  // its probe is then the copy that runs under the reset values. A snapshot written with the commit
  // during the reset or in those ring cycles copies the cleared counters and STATUS.
  task automatic held_commits(input int slot, input int reset_slot, input int first_marker);
    realtime taken;
    realtime rise;
    realtime first_edge;
    realtime data_edge;
    logic [7:0] value;
    int probe_tile;
    int cleared_tile;
    int rise_edges;
    int offsets;
    int held_mask;
    int offset_ps;
    bit held;
    string outcome;

    geometry(slot);
    probe_tile = marker(first_marker);
    rise_edges = marker(first_marker + 2);
    offsets = marker(first_marker + 3);
    held_mask = marker(first_marker + 4);

    // shadows, then a commit with a snapshot, all written while rst_n is low
    snapshot_before_reset(1'b1);
    guard_edges(0.3);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    write_config(slot);
    control(COMMIT | SNAPSHOT, taken);
    ring.read_register(CONTROL, value);
    expect_byte(value, COMMIT | SNAPSHOT, "CONTROL read during the core reset");
    guard_edges(0.03);
    rst_n = 1'b1;
    rise = $realtime;
    wait_control_clear(0, rise, HELD_COMMIT_NS);
    check_reset_snapshot(rise);
    $display("commit and snapshot written during the core reset: probe tile %0d", probe_tile);
    send_probe(probe_tile);

    // A commit and snapshot whose data byte is taken at ring edge k after rst_n rises. One taken in the
    // last ring cycle of the reset is held only by its own write, since its pending bit is not set yet.
    // The probes count no pixels, so the snapshot before each reset differs from the cleared one at
    // least in STATUS.
    for (int k = 1; k <= rise_edges; k++) begin
      snapshot_before_reset(1'b0);
      @(posedge ring_clk);
      first_edge = $realtime;
      fork
        begin
          #5.0;
          pulse_reset(1'b1, 1'b0, 4 * RING_PERIOD_NS);
          rise = $realtime;
        end
        begin
          repeat (1 + k) @(posedge ring_clk);
          control(COMMIT | SNAPSHOT, taken);
        end
      join
      if (rise < first_edge + 4 * RING_PERIOD_NS || rise > first_edge + 5 * RING_PERIOD_NS ||
          taken - (first_edge + (4 + k) * RING_PERIOD_NS) > 0.001 || first_edge + (4 + k) * RING_PERIOD_NS - taken > 0.001)
        fail($sformatf("the commit's data byte was not taken at ring edge %0d after rst_n rose", k));
      wait_control_clear(0, rise, HELD_COMMIT_NS);
      check_reset_snapshot(rise);
      $display("commit and snapshot at ring edge %0d after rst_n rose: probe tile %0d", k, probe_tile);
      send_probe(probe_tile);
    end

    // rst_n falls offset_ps after the commit's data byte, while the request is up
    for (int point = 0; point < offsets; point++) begin
      offset_ps = marker(first_marker + 5 + point);
      @(posedge ring_clk);
      data_edge = $realtime + 3 * RING_PERIOD_NS;
      fork
        begin
          control(COMMIT, taken);
          wait (!rst_n);
          @(posedge ring_clk);
          ring.read_register(CONTROL, value);
        end
        begin
          #(data_edge + offset_ps / 1000.0 - $realtime);
          pulse_reset(1'b1, 1'b0, 4 * RING_PERIOD_NS);
          rise = $realtime;
        end
      join

      // The reset reaches the ring side at the third ring edge after the fall, so a read at the fourth
      // or later, while rst_n is low, shows whether the commit was still pending there.
      if (ring.data_time - core_fall_time < 3 * RING_PERIOD_NS || ring.data_time > rise)
        fail($sformatf("CONTROL was read %0.1f ns after rst_n fell, not in the core reset", ring.data_time - core_fall_time));
      if (value[7:1] != 0) fail($sformatf("CONTROL read 0x%02x during the core reset", value));
      held = value[0];
      cleared_tile = marker(first_marker + 1) + point;
      if (held) outcome = "held";
      else outcome = "cleared";
      $display("core reset %0d ps after a commit: %s, probe tile %0d", offset_ps, outcome,
               held ? probe_tile : cleared_tile);
      if (!held && held_mask[point])
        fail($sformatf("a core reset %0d ps after a commit cleared it, which must be held there", offset_ps));

      // A held commit completes after the reset, and the probe passes under its width. The probe of a
      // cleared one starts only once a held one would have completed, so that a commit restarted by
      // mistake shows in it.
      if (held) begin
        wait_control_clear(0, rise, HELD_COMMIT_NS);
        send_probe(probe_tile);
      end else begin
        #(rise + HELD_COMMIT_NS - $realtime);
        geometry(reset_slot);
        send_probe(cleared_tile);
        wait_idle();
        geometry(slot);
        probe_tile++;
      end
    end
  endtask

  // Flushes written while a tile whose first beat was accepted still waits at the input gate: for its
  // reload, for an output credit, and last for a reload under a flush every 20 ring cycles. Each point
  // starts from both resets. Every tile completes, and once a snapshot shows flush busy clear and idle
  // set, the frame buffer holds all of its updates.
  task automatic run_flush();
    int reloads;
    int credits;
    int counts;
    reloads = marker(0);
    credits = marker(1 + reloads);
    counts = 2 + reloads + credits;
    configure(0);
    agent_fast();
    agent.latency_min = 40;
    agent.latency_max = 40;

    for (int point = 0; point < reloads; point++) begin
      if (point > 0) fresh_start(0);
      flush_in_reload(point, marker(1 + point));
      check_point(point, point + 1, marker(counts + point));
    end

    for (int point = 0; point < credits; point++) begin
      fresh_start(1);
      flush_at_credit(reloads + 2 * point, marker(2 + reloads + point));
      check_point(reloads + point, reloads + 2 * point + 2, marker(counts + reloads + point));
    end

    // Refills are answered late for this point so that several flushes, 20 ring cycles apart, reach the
    // block while the tile waits for its window. At 40 cycles the window loads before a second one does.
    fresh_start(0);
    agent.latency_min = REPEATED_FLUSH_LATENCY;
    agent.latency_max = REPEATED_FLUSH_LATENCY;
    repeated_flushes(tile_total - 1, 30, 3);
    check_single_load(tile_total);
    finish_stream(STATUS_IDLE);
  endtask

  // both resets, then configuration slot committed
  task automatic fresh_start(input int slot);
    pulse_reset(1'b1, 1'b1, 4 * RING_PERIOD_NS);
    ring.wait_after_rise(4);
    configure(slot);
    agent.requested.delete();
    agent.repeated_requests = 0;
  endtask

  // the window of each tile since the last fresh start is loaded once: no refill address is asked twice
  task automatic check_single_load(input int tiles);
    if (agent.repeated_requests != 0)
      fail($sformatf("tiles up to %0d: %0d refill requests for addresses already requested since both resets", tiles - 1,
                     agent.repeated_requests));
  endtask

  // The tile is sent so that its first beat is accepted about offset cycles before the ring edge that
  // takes the flush's data byte, which then meets the tile waiting for its window.
  task automatic flush_in_reload(input int tile, input int offset);
    realtime data_edge;
    realtime taken;
    int lead_edges;
    int accepted;
    lead_edges = int'($ceil((offset + 2) * period_ns / RING_PERIOD_NS));
    @(posedge ring_clk);
    data_edge = $realtime + (lead_edges + 3) * RING_PERIOD_NS;
    fork
      begin
        repeat (lead_edges) @(posedge ring_clk);
        control(FLUSH, taken);
      end
      begin
        #(data_edge - (offset + 2) * period_ns - $realtime);
        send(tile + 1);
        #(data_edge - $realtime);
        accepted = source_index - 128 * tile;
      end
    join
    $display("flush %0.1f cycles after the first beat of tile %0d, %0d beats of it accepted",
             (taken - tile_start_time[tile]) / period_ns, tile, accepted);
    if (accepted < 1 || accepted > 3)
      fail($sformatf("%0d beats of tile %0d accepted before the flush, not one to three", accepted, tile));
    wait_control_clear(0, taken, 10 * RING_PERIOD_NS);
    expect_register(CONTROL, 8'h00);
    wait_outputs(128 * (tile + 1));
    wait_idle();
  endtask

  // The output stops once held beats of the first tile of a pair have left, and the second tile's first
  // beat then waits for an output credit when the flush comes.
  task automatic flush_at_credit(input int first, input int held);
    realtime taken;
    output_limit = 128 * first + held;
    send(first + 2);
    wait_outputs(128 * first + held);
    wait_clk(300);
    $display("output held after beat %0d of tile %0d, %0d beats of tile %0d accepted", held - 1, first,
             source_index - 128 * (first + 1), first + 1);
    if (expect_index != 128 * first + held)
      fail($sformatf("output beat %0d left while the output was held after beat %0d", expect_index - 1,
                     128 * first + held - 1));
    if (source_index <= 128 * (first + 1) || source_index > 128 * (first + 1) + 3)
      fail($sformatf("input at beat %0d, not in the first three beats of tile %0d", source_index, first + 1));
    control(FLUSH, taken);
    wait_control_clear(0, taken, 10 * RING_PERIOD_NS);
    expect_register(CONTROL, 8'h00);
    output_limit = MAX_BEATS;
    wait_outputs(128 * (first + 2));
    wait_idle();
  endtask

  // A flush every 20 ring cycles from the tile's first beat until its last one is accepted. At least
  // least_waiting of them must be acknowledged while the tile still waits for its window, before its
  // fourth beat is accepted.
  task automatic repeated_flushes(input int tile, input int most, input int least_waiting);
    realtime taken;
    int flushes;
    int waiting;
    send(tile + 1);
    wait_source(128 * tile + 1);
    flushes = 0;
    waiting = 0;
    while (source_index < 128 * (tile + 1) && flushes < most) begin
      fork
        repeat (20) @(posedge ring_clk);
        begin
          control(FLUSH, taken);
          wait_control_clear(0, taken, 10 * RING_PERIOD_NS);
          if (source_index < 128 * tile + 4) waiting++;
        end
      join
      flushes++;
    end
    $display("tile %0d: %0d flushes written until its last beat was accepted, %0d acknowledged before its fourth",
             tile, flushes, waiting);
    if (source_index < 128 * (tile + 1))
      fail($sformatf("tile %0d: %0d of its beats accepted through %0d flushes written every 20 ring cycles", tile,
                     source_index - 128 * tile, flushes));
    if (waiting < least_waiting)
      fail($sformatf("tile %0d: %0d flushes acknowledged while it waited for its window, fewer than %0d", tile, waiting,
                     least_waiting));
  endtask

  // the frame buffer as the first tiles leave it, checked once the block is idle after the flush
  task automatic check_point(input int point, input int tiles, input int entry_count);
    int agent_errors;
    check_single_load(tiles);
    check_status(STATUS_IDLE, 8'hFF);
    check_counters();
    agent_errors = agent.errors;
    agent.check_frame($sformatf("%s_point%0d", test_name, point), entry_count);
    if (agent.errors != agent_errors)
      fail($sformatf("point %0d: the frame buffer lacks updates of tiles 0 to %0d once flush busy is clear and idle set",
                     point, tiles - 1));
  endtask

  initial begin
    load_case();
    start_run(test_name == "reset_min" || test_name == "reset_config" ? 4 * RING_PERIOD_NS : 60.0);
    case (test_name)
      "workload": run_workload();
      "vectors": run_vectors();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_config": run_reset_config();
      "reset_min": run_reset_min();
      "flush": run_flush();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
