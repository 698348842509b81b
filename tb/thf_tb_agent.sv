`timescale 1ns/1ps
// Frame-buffer agent model on the refill and write-back links
module thf_tb_agent (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rf_req_valid,
  output logic         rf_req_ready,
  input  logic [21:0]  rf_req_addr,
  output logic         rf_valid,
  input  logic         rf_ready,
  output logic [511:0] rf_data,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [21:0]  wb_addr,
  input  logic [511:0] wb_data
);

  localparam int QUEUE_SIZE = 512;
  localparam int MAX_PATCHES = 4096;
  localparam int MAX_FRAME_ENTRIES = 16384;
  localparam int MAX_GROUPS = 64;
  localparam int BURST_STALL = 18;

  // settings, written by the testbench
  bit checks = 1'b0;
  int latency_min = 2;
  int latency_max = 40;
  int request_ready_percent = 100;
  int answer_gap_percent = 0;
  int writeback_ready_percent = 100;
  bit writeback_stalls = 1'b0;
  bit stall_sweep = 1'b0;
  bit middle_stalls = 1'b0;
  int input_beats = 0;
  int stall_length = 24;
  int frame_width_tiles = 120;
  int frame_height_lines = 1080;

  // results
  int errors = 0;
  int requests = 0;
  int answers = 0;
  int writebacks = 0;
  int stalls_with_refill = 0;
  int resets_with_outstanding = 0;
  int swept_stalls = 0;
  int stalls_at_column_turn = 0;
  int middle_stall_count = 0;
  int bursts_checked = 0;
  bit watch_hit = 1'b0;
  logic [21:0] watch_address = '0;
  // addresses requested since the testbench last cleared the list, and requests for one of them again
  bit requested [int];
  int repeated_requests = 0;

  // Frame buffer, index {x[10:8], view, y[10:0], x[7:0]}. It starts at zero, as the frame-buffer owner
  // must clear it before the first tile. A case may instead start some views from the contents that
  // earlier streams left, given as a hash of each word's index and its seed, and patches over them.
  logic [31:0] seed_value = '0;
  logic [7:0] aged_views = '0;
  logic [63:0] memory [int];
  logic [63:0] expected [int];

  // answers not yet delivered, in request order
  logic [511:0] queue_data [0:QUEUE_SIZE-1];
  longint queue_due [0:QUEUE_SIZE-1];
  int queue_head = 0;
  int queue_tail = 0;
  longint last_due = 0;

  longint cycle = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit reset_seen = 1'b0;
  bit reset_acted = 1'b0;

  // write-back stalls
  int beats_to_stall = 4;
  int stall_left = 0;
  bit stall_saw_refill = 1'b0;
  int turn_state = 0;
  logic [7:0] turn_column;
  int column_beats = 0;
  int column_length = 0;
  logic [21:0] column_address = '1;
  int sweep_offset = -1;
  int middle_beats = 0;
  logic [21:0] middle_address = '1;
  bit middle_wait = 1'b0;
  int middle_since = 0;

  // beats that follow a long write-back stall
  int held_cycles = 0;
  int burst_left = 0;
  int burst_beat = 0;
  int burst_stall = 0;
  bit burst_gap = 1'b0;
  logic [21:0] burst_address;

  // link stability
  bit request_waiting = 1'b0;
  logic [21:0] request_address_waiting;
  bit writeback_waiting = 1'b0;
  logic [21:0] writeback_address_waiting;
  logic [511:0] writeback_data_waiting;

  initial begin
    rf_req_ready = 1'b0;
    rf_valid = 1'b0;
    rf_data = '0;
    wb_ready = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL agent: %s (%0.3f ns)", message, $realtime);
  endtask

  function automatic int outstanding();
    return queue_tail - queue_head;
  endfunction

  function automatic logic [63:0] hashed_word(input logic [31:0] seed, input int index);
    logic [63:0] z;
    logic [3:0] confidence;
    logic [15:0] depth;
    z = {seed, 32'(index)} + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    z = z ^ (z >> 31);
    confidence = z[49:46];
    if (z[57:56] == 2'd0) confidence = 4'd0;
    depth = 16'd800 + {6'd0, z[39:30]};
    return {z[63:50], confidence, depth, z[29:0]};
  endfunction

  function automatic int store_index(input logic [21:0] address, input int word);
    return {address[7:5], address[21:19], address[18:8], address[4:0], 3'(word)};
  endfunction

  function automatic logic [63:0] start_word(input int index);
    return aged_views[index[21:19]] ? hashed_word(seed_value, index) : 64'd0;
  endfunction

  function automatic logic [63:0] read_word(input int index);
    return memory.exists(index) ? memory[index] : start_word(index);
  endfunction

  function automatic logic [63:0] expected_word(input int index);
    return expected.exists(index) ? expected[index] : start_word(index);
  endfunction

  function automatic string address_text(input logic [21:0] address);
    return $sformatf("view %0d row %0d beat column %0d", address[21:19], address[18:8], address[7:0]);
  endfunction

  task automatic check_address(input logic [21:0] address, input string what);
    if (address[18:8] >= frame_height_lines || address[7:0] >= 2 * frame_width_tiles)
      fail($sformatf("%s outside the frame: %s", what, address_text(address)));
  endtask

  // case data

  logic [95:0] patches [0:MAX_PATCHES-1];
  logic [167:0] entries [0:MAX_FRAME_ENTRIES-1];

  task automatic load(input string name, input logic [31:0] seed, input int patch_count, input logic [7:0] aged);
    int found;
    seed_value = seed;
    aged_views = aged;
    memory.delete();
    expected.delete();
    for (int i = 0; i < MAX_PATCHES; i++) patches[i] = '0;
    $readmemh($sformatf("tests/cases/%s_patch.hex", name), patches);
    found = 0;
    for (int i = 0; i < MAX_PATCHES; i++) begin
      if (patches[i][95:92] == 4'h1) begin
        memory[int'(patches[i][91:64])] = patches[i][63:0];
        found++;
      end
    end
    if (found != patch_count) fail($sformatf("%0d patches read, %0d expected", found, patch_count));
    foreach (memory[i]) expected[i] = memory[i];
  endtask

  task automatic compare_word(input int index, inout int mismatches);
    logic [49:0] actual;
    logic [49:0] wanted;
    actual = read_word(index);
    wanted = expected_word(index);
    if (actual != wanted) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("frame buffer view %0d row %0d column %0d: 0x%013h, expected 0x%013h",
                       (index >> 19) & 7, (index >> 8) & 2047, (index >> 22) << 8 | index & 255, actual, wanted));
    end
  endtask

  // The final frame buffer is compared in bits 49:0. A word in a group may end as either of two
  // values, but all words of one group must take the same one.
  task automatic check_frame(input string name, input int entry_count);
    bit group_a [0:MAX_GROUPS-1];
    bit group_b [0:MAX_GROUPS-1];
    bit group_used [0:MAX_GROUPS-1];
    logic [49:0] actual;
    int found;
    int mismatches;
    int index;
    int group;
    for (int i = 0; i < MAX_FRAME_ENTRIES; i++) entries[i] = '0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_a[g] = 1'b1;
      group_b[g] = 1'b1;
      group_used[g] = 1'b0;
    end
    $readmemh($sformatf("tests/cases/%s_frame.hex", name), entries);

    found = 0;
    for (int i = 0; i < MAX_FRAME_ENTRIES; i++) begin
      if (entries[i][167:164] == 4'h1) begin
        found++;
        group = entries[i][163:156];
        index = int'(entries[i][155:128]);
        actual = read_word(index);
        if (group == 0) begin
          expected[index] = entries[i][127:64];
        end else begin
          group_used[group] = 1'b1;
          if (actual != entries[i][113:64]) group_a[group] = 1'b0;
          if (actual != entries[i][49:0]) group_b[group] = 1'b0;
          expected[index] = read_word(index);
        end
      end
    end
    if (found != entry_count) fail($sformatf("%0d frame entries read, %0d expected", found, entry_count));

    // words written by the block, then words expected to change that it never wrote
    mismatches = 0;
    foreach (memory[i]) compare_word(i, mismatches);
    foreach (expected[i]) if (!memory.exists(i)) compare_word(i, mismatches);
    for (int g = 1; g < MAX_GROUPS; g++) begin
      if (group_used[g] && !group_a[g] && !group_b[g])
        fail($sformatf("frame buffer words of tile group %0d match neither configuration", g));
    end
    if (mismatches > 0) fail($sformatf("%0d frame-buffer words differ", mismatches));
    $display("agent: frame buffer checked, %0d changed words, %0d requests, %0d write-backs",
             entry_count, requests, writebacks);
  endtask

  // link behaviour

  function automatic int roll();
    return int'($urandom_range(99));
  endfunction

  always @(posedge clk) begin
    bit request_taken;
    bit answer_taken;
    bit writeback_taken;
    bit link_reset;
    bit offer_junk;
    logic [511:0] beat;
    longint due;

    cycle++;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      reset_seen = 1'b1;
      if (low_edges >= 3) reset_acted = 1'b1;
    end else begin
      low_edges = 0;
      if (high_edges < 1000) high_edges++;
    end

    // The agent's link logic is reset with the block: transfers still count at the first three
    // edges after the pin falls, and none may happen from the fourth until three edges after it rises.
    link_reset = reset_seen && ((!rst_n && low_edges >= 4) || (rst_n && high_edges <= 3));
    request_taken = rf_req_valid && rf_req_ready && !link_reset;
    answer_taken = rf_valid && rf_ready && !link_reset;
    writeback_taken = wb_valid && wb_ready && !link_reset;

    // checks of the block's side
    if (checks && reset_acted && rst_n && high_edges > 3) begin
      if (request_waiting && (!rf_req_valid || rf_req_addr !== request_address_waiting))
        fail("rf_req_valid or rf_req_addr changed before the request was accepted");
      if (writeback_waiting && (!wb_valid || wb_addr !== writeback_address_waiting || wb_data !== writeback_data_waiting))
        fail("wb_valid, wb_addr or wb_data changed before the write-back was accepted");
      if (rf_req_valid && wb_valid && rf_req_addr == wb_addr)
        fail($sformatf("refill requested while its write-back is not accepted: %s", address_text(rf_req_addr)));
    end
    request_waiting = rst_n && rf_req_valid && !rf_req_ready;
    request_address_waiting = rf_req_addr;
    writeback_waiting = rst_n && wb_valid && !wb_ready;
    writeback_address_waiting = wb_addr;
    writeback_data_waiting = wb_data;

    // The four eviction slots read their rows while the link is stalled, so after a stall of at least
    // BURST_STALL cycles the four beats behind the held one leave on consecutive cycles. The check
    // follows the held beat's beat column row by row and ends at a beat of another column or at wb_ready
    // low.
    if (!checks || !reset_acted || !rst_n || high_edges <= 3) begin
      burst_left = 0;
    end else if (burst_left > 0) begin
      if (!wb_ready) begin
        burst_left = 0;
      end else if (writeback_taken) begin
        if (wb_addr[21:19] != burst_address[21:19] || wb_addr[7:0] != burst_address[7:0] ||
            wb_addr[18:8] != burst_address[18:8] + 11'd1) begin
          burst_left = 0;
        end else if (burst_gap) begin
          fail($sformatf("write-back beat %0d after a stall of %0d cycles came late: %s", burst_beat + 1,
                         burst_stall, address_text(wb_addr)));
          burst_left = 0;
        end else begin
          burst_address = wb_addr;
          burst_beat++;
          burst_left--;
          if (burst_left == 0) bursts_checked++;
        end
      end else begin
        burst_gap = 1'b1;
      end
    end
    if (checks && reset_acted && rst_n && high_edges > 3 && writeback_taken && held_cycles >= BURST_STALL) begin
      burst_left = 4;
      burst_beat = 0;
      burst_stall = held_cycles;
      burst_gap = 1'b0;
      burst_address = wb_addr;
    end
    held_cycles = (wb_valid && !wb_ready && rst_n) ? held_cycles + 1 : 0;

    // write-backs
    if (writeback_taken && reset_acted) begin
      writebacks++;
      if (checks) check_address(wb_addr, "write-back");
      for (int i = 0; i < 8; i++) begin
        if (checks && wb_data[64*i+50 +: 14] != 14'd0)
          fail($sformatf("write-back word %0d has bits 63:50 set: %s", i, address_text(wb_addr)));
        memory[store_index(wb_addr, i)] = wb_data[64*i +: 64];
      end
    end

    // answers
    if (answer_taken) begin
      answers++;
      if (queue_head == queue_tail) fail("rf_valid taken with no answer queued");
      else queue_head++;
      if (stall_left > 0) stall_saw_refill = 1'b1;
    end

    // requests: the answer is read now, so it holds every write-back accepted before
    if (request_taken && reset_acted) begin
      requests++;
      if (rf_req_addr == watch_address) watch_hit = 1'b1;
      if (requested.exists(int'(rf_req_addr))) repeated_requests++;
      requested[int'(rf_req_addr)] = 1'b1;
      if (checks) check_address(rf_req_addr, "refill request");
      for (int i = 0; i < 8; i++) beat[64*i +: 64] = read_word(store_index(rf_req_addr, i));
      due = cycle + longint'($urandom_range(latency_max, latency_min));
      if (due <= last_due) due = last_due + 1;
      last_due = due;
      if (queue_tail - queue_head >= QUEUE_SIZE) fail("more refill requests outstanding than the model holds");
      queue_data[queue_tail % QUEUE_SIZE] = beat;
      queue_due[queue_tail % QUEUE_SIZE] = due;
      queue_tail++;
    end

    // the link logic drops every answer when its reset acts
    if (!rst_n && low_edges == 3) begin
      if (queue_tail != queue_head) resets_with_outstanding++;
      queue_head = queue_tail;
      last_due = cycle;
    end

    // Junk is offered on rf_valid while the link is in reset, as a transfer the block must refuse.
    offer_junk = reset_seen && ((!rst_n && low_edges >= 3) || (rst_n && high_edges <= 2));
    if (!reset_acted) begin
      rf_valid <= 1'b0;
    end else if (offer_junk) begin
      rf_valid <= 1'b1;
      rf_data <= {8{64'hDEAD_BEEF_0BAD_F00D}};
    end else if (!rf_valid || answer_taken || (rst_n && high_edges == 3)) begin
      if (queue_head != queue_tail && queue_due[queue_head % QUEUE_SIZE] <= cycle && roll() >= answer_gap_percent) begin
        rf_valid <= 1'b1;
        rf_data <= queue_data[queue_head % QUEUE_SIZE];
      end else begin
        rf_valid <= 1'b0;
      end
    end

    // request and write-back readiness
    if (!reset_acted) begin
      rf_req_ready <= 1'b0;
      wb_ready <= 1'b0;
    end else if (offer_junk) begin
      rf_req_ready <= 1'b1;
      wb_ready <= 1'b1;
    end else begin
      rf_req_ready <= roll() < request_ready_percent;

      // was a swept stall's held beat the last of its beat column?
      if (writeback_taken && turn_state == 2) begin
        if (wb_addr[7:0] != turn_column) stalls_at_column_turn++;
        turn_state = 0;
      end else if (writeback_taken && turn_state == 1) begin
        turn_column = wb_addr[7:0];
        turn_state = 2;
      end

      // One swept stall in each run of beats of one beat column. It starts when the beat offset
      // before the column's last one is at the head, taking the length of the run before as the
      // column's, and the offset steps from -1 to 4 over the runs.
      if (writeback_taken && stall_sweep) begin
        if (wb_addr[21:19] != column_address[21:19] || wb_addr[7:0] != column_address[7:0]) begin
          if (column_beats > 0) column_length = column_beats;
          column_beats = 0;
        end
        column_address = wb_addr;
        column_beats++;
        if (column_length > 0 && column_beats == column_length - 1 - sweep_offset) begin
          stall_left = stall_length;
          swept_stalls++;
          turn_state = 1;
          sweep_offset = sweep_offset == 4 ? -1 : sweep_offset + 1;
        end
      end

      // One stall in each run of beats of one beat column, after its second beat, so that the four
      // beats behind the held one are still in the column. It lasts at least 20 cycles and ends when the
      // input beat count modulo 8 equals the stall's number modulo 8, so that over eight stalls the
      // first beats after a stall meet every beat of a tile row in the lanes.
      if (writeback_taken && middle_stalls) begin
        if (wb_addr[21:19] != middle_address[21:19] || wb_addr[7:0] != middle_address[7:0]) middle_beats = 0;
        middle_address = wb_addr;
        middle_beats++;
        if (middle_beats == 2) begin
          middle_wait = 1'b1;
          middle_since = 0;
        end
      end
      if (middle_wait) begin
        middle_since++;
        if ((middle_since >= 20 && input_beats % 8 == middle_stall_count % 8) || middle_since >= 40) begin
          middle_wait = 1'b0;
          middle_stall_count++;
        end
      end

      // a stall of 20 to 32 cycles after every 16 to 64 accepted beats
      if (writeback_taken && writeback_stalls) begin
        beats_to_stall--;
        if (beats_to_stall <= 0) begin
          stall_left = $urandom_range(32, 20);
          stall_saw_refill = 1'b0;
          beats_to_stall = $urandom_range(64, 16);
        end
      end

      if (stall_left > 0) begin
        stall_left--;
        wb_ready <= 1'b0;
        if (stall_left == 0 && stall_saw_refill) stalls_with_refill++;
      end else if (middle_wait) begin
        wb_ready <= 1'b0;
      end else begin
        wb_ready <= roll() < writeback_ready_percent;
      end
    end
  end

endmodule
