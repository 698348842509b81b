// Window mover. Each of the six window halves holds one beat column, and the halves that the
// target tile and its predicted successor need are derived from one target tile register. A half
// whose contents are no longer wanted hands them over as old contents, which the eviction slots read
// out row by row to the write-back link, while refill requests for the new contents run ahead.
// A refill answer is written into a row only after that row of the old contents has been read out,
// and a half's requests wait for its old contents to be accepted when the two share frame rows.
module thf_mover
  import thf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    port_reset,

  // tile control
  input  logic                                    tile_request,
  input  logic [2:0]                              tile_view,
  input  logic [6:0]                              tile_x,
  input  logic [6:0]                              tile_y,
  input  logic [6:0]                              tile_width,
  input  logic [10:0]                             tile_height,
  output logic                                    tile_grant,
  input  logic                                    tile_start,
  input  logic                                    tile_end,

  // configuration
  input  logic                                    flush_request,
  output logic                                    flush_busy,
  output logic                                    mover_idle,

  // bank ports
  output logic [BANKS-1:0]                        mover_read_request,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] mover_read_address,
  input  logic [BANKS-1:0]                        mover_read_grant,
  input  logic [BANKS-1:0][WORD_BITS-1:0]         mover_read_data,
  output logic [BANKS-1:0]                        mover_write_request,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] mover_write_address,
  output logic [BANKS-1:0][WORD_BITS-1:0]         mover_write_data,
  input  logic [BANKS-1:0]                        mover_write_grant,

  // refill link
  output logic                                    rf_req_valid,
  input  logic                                    rf_req_ready,
  output logic [FRAME_ADDRESS_BITS-1:0]           rf_req_addr,
  input  logic                                    rf_valid,
  output logic                                    rf_ready,
  input  logic [LINK_BITS-1:0]                    rf_data,

  // write-back link
  output logic                                    wb_valid,
  input  logic                                    wb_ready,
  output logic [FRAME_ADDRESS_BITS-1:0]           wb_addr,
  output logic [LINK_BITS-1:0]                    wb_data
);

  localparam int HALVES = WINDOW_HALVES;
  localparam int SLOT_BITS = $clog2(EVICT_SLOTS);
  localparam int TAG_BITS = $clog2(REFILL_TAGS);
  localparam int REFILL_SLOTS = 2;

  typedef logic [STORED_BITS-1:0] data_t;

  // what a half holds: one beat column of one tile row, and its rows inside the frame
  typedef struct packed {
    logic [2:0] view;
    logic [6:0] tile_y;
    logic [7:0] column;
    logic       top;
    logic [4:0] last_row;
  } contents_t;

  function automatic logic [5:0] first_row(input logic top);
    return top ? 6'd8 : 6'd0;
  endfunction

  function automatic logic [4:0] last_row_of(input logic [6:0] row_tile, input logic [10:0] height);
    logic [11:0] end_line;
    end_line = {1'b0, height} + 12'd7 - {1'b0, row_tile, 4'b0000};
    return (end_line >= 12'd31) ? 5'd31 : end_line[4:0];
  endfunction

  function automatic logic [FRAME_ADDRESS_BITS-1:0] link_address(input logic [2:0] view,
                                                                 input logic [6:0] row_tile,
                                                                 input logic [7:0] column,
                                                                 input logic [5:0] row);
    logic [10:0] line;
    line = {row_tile, 4'b0000} + {5'b00000, row} - 11'd8;
    return {view, line, column};
  endfunction

  // word i of half h is window column 8h + i, in bank (8h + i) mod 12 at {(8h + i) div 12, row}
  function automatic logic [3:0] bank_of(input logic [2:0] half_index, input logic [2:0] word);
    logic [5:0] column;
    column = {half_index, 3'b000} + {3'b000, word};
    return 4'(column % 6'd12);
  endfunction

  function automatic logic [1:0] block_of(input logic [2:0] half_index, input logic [2:0] word);
    logic [5:0] column;
    column = {half_index, 3'b000} + {3'b000, word};
    return 2'(column / 6'd12);
  endfunction

  // the word of a half that a bank holds; 8 or more means none
  function automatic logic [3:0] word_in_bank(input logic [3:0] bank, input logic [2:0] half_index);
    logic [5:0] offset;
    offset = {2'b00, bank} + 6'd48 - {half_index, 3'b000};
    return 4'(offset % 6'd12);
  endfunction

  // oldest beat column first: the order starts at the half of the target's first column
  function automatic logic [2:0] pick(input logic [HALVES-1:0] candidates, input logic [1:0] phase);
    logic [2:0] choice;
    choice = 3'd0;
    for (int k = HALVES - 1; k >= 0; k--) begin
      if (candidates[(2 * int'(phase) + k) % HALVES]) begin
        choice = 3'((2 * int'(phase) + k) % HALVES);
      end
    end
    return choice;
  endfunction

  // target tile: the next tile that the window prepares
  logic        target_valid;
  logic [2:0]  target_view;
  logic [6:0]  target_x;
  logic [6:0]  target_y;
  logic [6:0]  target_width;
  logic [10:0] target_height;
  logic [1:0]  target_phase;
  logic        target_ready;

  logic        tile_active;
  logic        flush_pending;
  logic        flushing;
  logic        flush_after_tile;
  logic        flush_holds_tiles;
  logic        requested_is_target;
  logic        reload;
  logic        flush_start;
  logic        target_load;
  logic [6:0]  next_x;
  logic        row_done;
  logic [10:0] next_row_line;
  logic        frame_done;
  logic [2:0]  next_view;
  logic [6:0]  next_y;

  assign requested_is_target = target_valid
                             & (tile_view == target_view)
                             & (tile_x == target_x)
                             & (tile_y == target_y)
                             & (tile_width == target_width)
                             & (tile_height == target_height);
  assign flush_busy = flush_pending | flushing;

  // A flush is ordered after an in-frame tile whose first beat was accepted before it arrived
  // (flush_after_tile): that tile's reload and grant go on, and the flush starts once it has passed
  // the lanes. A tile accepted later waits for the flush and reloads.
  assign flush_holds_tiles = flushing | (flush_pending & ~flush_after_tile);
  assign reload = tile_request & ~requested_is_target & ~flush_holds_tiles;

  // a tile can still be taken in the cycle of a registered grant, so a flush waits for it
  assign flush_start = flush_pending & ~flush_after_tile & ~tile_active & ~tile_start & ~tile_grant;
  assign target_load = tile_start | flush_start | reload;

  assign next_x = target_x + 7'd1;
  assign row_done = next_x >= target_width;
  assign next_row_line = {target_y + 7'd1, 4'b0000};
  assign frame_done = next_row_line >= target_height;
  assign next_view = frame_done ? target_view + 3'd1 : target_view;
  assign next_y = frame_done ? 7'd0 : target_y + 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      target_valid <= 1'b0;
    end else if (tile_start) begin
      target_x <= row_done ? 7'd0 : next_x;
      target_y <= row_done ? next_y : target_y;
      target_view <= row_done ? next_view : target_view;
      target_phase <= (row_done | (target_phase == 2'd2)) ? 2'd0 : target_phase + 2'd1;
    end else if (flush_start) begin
      target_valid <= 1'b0;
    end else if (reload) begin
      target_valid <= 1'b1;
      target_view <= tile_view;
      target_x <= tile_x;
      target_y <= tile_y;
      target_width <= tile_width;
      target_height <= tile_height;
      target_phase <= 2'(tile_x % 7'd3);
    end
  end

  // geometry of the target, then the wanted contents of each half, one cycle each
  logic        target_changed;
  logic        geometry_changed;
  logic        settling;
  logic        want_stale;
  logic        geometry_valid;
  logic [8:0]  geometry_first_column;
  logic [7:0]  geometry_width_columns;
  logic [1:0]  geometry_phase;
  contents_t   geometry_row;
  contents_t   geometry_next_row;

  // retargets and requests may still act on the previous target in the cycle of a change, which
  // keeps the tile inputs off their paths; the grant and the status must not
  assign want_stale = target_changed | geometry_changed;
  assign settling = target_load | want_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      target_changed <= 1'b0;
      geometry_changed <= 1'b0;
      geometry_valid <= 1'b0;
    end else begin
      target_changed <= target_load;
      geometry_changed <= target_changed;
      geometry_valid <= target_valid;
    end
  end

  always_ff @(posedge clk) begin
    geometry_first_column <= {1'b0, target_x, 1'b0} - 9'd1;
    geometry_width_columns <= {target_width, 1'b0};
    geometry_phase <= target_phase;
    geometry_row.view <= target_view;
    geometry_row.tile_y <= target_y;
    geometry_row.column <= 8'd0;
    geometry_row.top <= target_y == 7'd0;
    geometry_row.last_row <= last_row_of(target_y, target_height);
    geometry_next_row.view <= next_view;
    geometry_next_row.tile_y <= next_y;
    geometry_next_row.column <= 8'd0;
    geometry_next_row.top <= next_y == 7'd0;
    geometry_next_row.last_row <= last_row_of(next_y, target_height);
  end

  logic [HALVES-1:0] want_valid;
  logic [HALVES-1:0] want_in_tile;
  contents_t         want [HALVES];
  logic [1:0]        want_phase;

  logic [2:0] want_place [HALVES];
  logic [8:0] want_column [HALVES];
  logic [HALVES-1:0] want_in_frame;

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      want_place[h] = 3'((h + HALVES - 2 * int'(geometry_phase)) % HALVES);
      want_column[h] = geometry_first_column + {6'd0, want_place[h]};
      want_in_frame[h] = ~want_column[h][8] & (want_column[h][7:0] < geometry_width_columns);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      want_valid <= '0;
      want_in_tile <= '0;
    end else begin
      for (int h = 0; h < HALVES; h++) begin
        want_valid[h] <= geometry_valid & ~want_column[h][8];
        want_in_tile[h] <= geometry_valid & want_in_frame[h] & (want_place[h] <= 3'd3);
      end
    end
  end

  // a column past the frame's right edge stands for the same column of the next tile row
  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      if (want_in_frame[h]) begin
        want[h] <= geometry_row;
        want[h].column <= want_column[h][7:0];
      end else begin
        want[h] <= geometry_next_row;
        want[h].column <= want_column[h][7:0] - geometry_width_columns;
      end
    end
  end

  always_ff @(posedge clk) begin
    want_phase <= geometry_phase;
  end

  // per-half state
  logic [HALVES-1:0] held_valid;
  contents_t         held [HALVES];
  logic [HALVES-1:0] dirty;
  logic [5:0]        request_row [HALVES];
  logic [5:0]        answer_row [HALVES];
  logic [HALVES-1:0] old_valid;
  contents_t         old [HALVES];
  logic [5:0]        evict_row [HALVES];
  logic [5:0]        evict_done_row [HALVES];

  logic [HALVES-1:0] held_matches;
  logic [HALVES-1:0] outstanding;
  logic [HALVES-1:0] refill_holds;
  logic [HALVES-1:0] complete;
  logic [HALVES-1:0] overlap;
  logic [HALVES-1:0] retarget;
  logic [HALVES-1:0] handover;
  logic [HALVES-1:0] request_candidate;
  logic [HALVES-1:0] evict_candidate;
  logic [HALVES-1:0] lane_held;

  logic [REFILL_SLOTS-1:0] refill_valid;
  logic [2:0]              refill_half [REFILL_SLOTS];

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      logic [6:0] row_distance;
      held_matches[h] = (held_valid[h] == want_valid[h]) & (~held_valid[h] | (held[h] == want[h]));
      outstanding[h] = held_valid[h] & (request_row[h] != answer_row[h]);
      refill_holds[h] = 1'b0;
      for (int s = 0; s < REFILL_SLOTS; s++) begin
        refill_holds[h] = refill_holds[h] | (refill_valid[s] & (refill_half[s] == 3'(h)));
      end
      complete[h] = held_valid[h]
                  & (answer_row[h] > {1'b0, held[h].last_row})
                  & ~refill_holds[h]
                  & (~old_valid[h] | (evict_done_row[h] > {1'b0, old[h].last_row}));
      row_distance = old[h].tile_y - held[h].tile_y;
      overlap[h] = old_valid[h]
                 & (old[h].view == held[h].view)
                 & (old[h].column == held[h].column)
                 & ((row_distance == 7'd0) | (row_distance == 7'd1) | (row_distance == 7'h7f));
      retarget[h] = ~want_stale
                  & ~held_matches[h]
                  & ~outstanding[h]
                  & ~refill_holds[h]
                  & ~(old_valid[h] & held_valid[h] & dirty[h]);
      handover[h] = retarget[h] & held_valid[h] & dirty[h];
      request_candidate[h] = held_valid[h]
                           & held_matches[h]
                           & ~want_stale
                           & (request_row[h] <= {1'b0, held[h].last_row})
                           & ~overlap[h];
      evict_candidate[h] = old_valid[h] & (evict_row[h] <= {1'b0, old[h].last_row}) & ~lane_held[h];
    end
  end

  // lane hold: the current tile's halves, and the last tile's until its writes have landed
  logic [HALVES-1:0] active_halves;
  logic [HALVES-1:0] drain_halves;
  logic [2:0]        drain_count;

  assign lane_held = active_halves | ((drain_count != 3'd0) ? drain_halves : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_active <= 1'b0;
      active_halves <= '0;
      drain_halves <= '0;
      drain_count <= 3'd0;
    end else if (tile_end) begin
      tile_active <= 1'b0;
      active_halves <= '0;
      drain_halves <= active_halves;
      drain_count <= 3'(LANE_WRITE_LATENCY);
    end else begin
      if (tile_start) begin
        tile_active <= 1'b1;
        active_halves <= want_in_tile;
      end
      if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  // tile grant, registered: thf_in raises the request a cycle before beat 0 can use it
  always_ff @(posedge clk) begin
    if (reset) begin
      target_ready <= 1'b0;
      tile_grant <= 1'b0;
    end else begin
      target_ready <= target_valid & ~settling & ((~want_in_tile | (held_matches & complete)) == '1);
      tile_grant <= tile_request & requested_is_target & target_ready & ~flush_holds_tiles & ~target_load;
    end
  end

  // eviction slots
  logic [EVICT_SLOTS-1:0] slot_valid;
  logic [2:0]             slot_half [EVICT_SLOTS];
  logic [4:0]             slot_row [EVICT_SLOTS];
  logic [7:0]             slot_pending [EVICT_SLOTS];
  logic [7:0]             slot_arrived [EVICT_SLOTS];
  logic                   slot_last [EVICT_SLOTS];
  logic [FRAME_ADDRESS_BITS-1:0] slot_address [EVICT_SLOTS];
  data_t                  slot_data [EVICT_SLOTS][LINK_WORDS];
  logic [SLOT_BITS-1:0]   slot_head;
  logic [SLOT_BITS-1:0]   slot_tail;

  logic       evict_issue;
  logic [2:0] evict_half;
  logic       head_complete;
  logic [2:0] wb_half;
  logic       wb_last;

  assign evict_half = pick(evict_candidate, want_phase);
  assign evict_issue = (evict_candidate != '0) & ~slot_valid[slot_tail];
  assign head_complete = slot_valid[slot_head] & (slot_arrived[slot_head] == 8'hff);

  // bank reads, oldest slot first
  logic [BANKS-1:0]                 read_taken;
  logic [BANKS-1:0][SLOT_BITS-1:0]  read_slot;
  logic [BANKS-1:0]                 inflight_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]  inflight_slot;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mover_read_request[b] = 1'b0;
      mover_read_address[b] = '0;
      read_slot[b] = '0;
      for (int k = EVICT_SLOTS - 1; k >= 0; k--) begin
        logic [SLOT_BITS-1:0] s;
        logic [3:0]           word;
        s = slot_head + SLOT_BITS'(k);
        word = word_in_bank(4'(b), slot_half[s]);
        if (slot_valid[s] & ~word[3] & slot_pending[s][word[2:0]]) begin
          mover_read_request[b] = 1'b1;
          mover_read_address[b] = {block_of(slot_half[s], word[2:0]), slot_row[s]};
          read_slot[b] = s;
        end
      end
      read_taken[b] = mover_read_request[b] & mover_read_grant[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_valid <= '0;
    end else begin
      inflight_valid <= read_taken;
    end
  end

  always_ff @(posedge clk) begin
    inflight_slot <= read_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_tail <= '0;
    end else if (evict_issue) begin
      slot_tail <= slot_tail + SLOT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      for (int i = 0; i < LINK_WORDS; i++) begin
        logic [3:0] bank;
        bank = bank_of(slot_half[s], 3'(i));
        if (read_taken[bank] & (read_slot[bank] == SLOT_BITS'(s))) begin
          slot_pending[s][i] <= 1'b0;
        end
        if (inflight_valid[bank] & (inflight_slot[bank] == SLOT_BITS'(s))) begin
          slot_arrived[s][i] <= 1'b1;
          slot_data[s][i] <= mover_read_data[bank][STORED_BITS-1:0];
        end
      end
    end
    if (evict_issue) begin
      slot_half[slot_tail] <= evict_half;
      slot_row[slot_tail] <= evict_row[evict_half][4:0];
      slot_pending[slot_tail] <= 8'hff;
      slot_arrived[slot_tail] <= 8'h00;
      slot_last[slot_tail] <= evict_row[evict_half] == {1'b0, old[evict_half].last_row};
      slot_address[slot_tail] <= link_address(old[evict_half].view, old[evict_half].tile_y,
                                                 old[evict_half].column, evict_row[evict_half]);
    end
  end

  // write-back register, and the slot and half state that its handshake moves
  // Packed, like tag_memory below, so that a netlist reader keeps every word a register of its own
  // rather than folding the array into a memory.
  data_t [LINK_WORDS-1:0]        wb_words;
  logic [1:0]                    wb_load;
  logic [1:0]                    wb_valid_next;
  logic [FRAME_ADDRESS_BITS-1:0] wb_addr_next [2];
  logic [2:0]                    wb_half_next [2];
  logic [1:0]                    wb_last_next;
  data_t                         wb_words_next [2][LINK_WORDS];
  logic [EVICT_SLOTS-1:0]        slot_valid_next [2];
  logic [SLOT_BITS-1:0]          slot_head_next [2];
  logic [HALVES-1:0]             old_valid_next [2];
  logic [5:0]                    evict_done_row_next [2][HALVES];

  // wb_ready arrives late from the link, so we work out each next state for both of its values
  // (index 1 for wb_ready high), and wb_ready selects between them last
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic accept;
      wb_load[r] = head_complete & (~wb_valid | 1'(r));
      accept = wb_valid & 1'(r);

      wb_valid_next[r] = ~port_reset & (wb_load[r] | (wb_valid & ~accept));
      wb_addr_next[r] = wb_load[r] ? slot_address[slot_head] : wb_addr;
      wb_half_next[r] = wb_load[r] ? slot_half[slot_head] : wb_half;
      wb_last_next[r] = wb_load[r] ? slot_last[slot_head] : wb_last;
      for (int i = 0; i < LINK_WORDS; i++) begin
        wb_words_next[r][i] = wb_load[r] ? slot_data[slot_head][i] : wb_words[i];
      end

      slot_valid_next[r] = slot_valid;
      slot_head_next[r] = slot_head;
      if (reset) begin
        slot_valid_next[r] = '0;
        slot_head_next[r] = '0;
      end else begin
        if (evict_issue) begin
          slot_valid_next[r][slot_tail] = 1'b1;
        end
        if (wb_load[r]) begin
          slot_valid_next[r][slot_head] = 1'b0;
          slot_head_next[r] = slot_head + SLOT_BITS'(1);
        end
      end

      for (int h = 0; h < HALVES; h++) begin
        old_valid_next[r][h] = old_valid[h];
        evict_done_row_next[r][h] = evict_done_row[h];
        if (reset) begin
          old_valid_next[r][h] = 1'b0;
        end else begin
          if (handover[h]) begin
            old_valid_next[r][h] = 1'b1;
            evict_done_row_next[r][h] = first_row(held[h].top);
          end
          if (wb_load[r] & (slot_half[slot_head] == 3'(h))) begin
            evict_done_row_next[r][h] = evict_done_row[h] + 6'd1;
          end
          if (accept & wb_last & (wb_half == 3'(h))) begin
            old_valid_next[r][h] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    wb_valid <= wb_ready ? wb_valid_next[1] : wb_valid_next[0];
    wb_addr <= wb_ready ? wb_addr_next[1] : wb_addr_next[0];
    wb_half <= wb_ready ? wb_half_next[1] : wb_half_next[0];
    wb_last <= wb_ready ? wb_last_next[1] : wb_last_next[0];
    for (int i = 0; i < LINK_WORDS; i++) begin
      wb_words[i] <= wb_ready ? wb_words_next[1][i] : wb_words_next[0][i];
    end
    slot_valid <= wb_ready ? slot_valid_next[1] : slot_valid_next[0];
    slot_head <= wb_ready ? slot_head_next[1] : slot_head_next[0];
    old_valid <= wb_ready ? old_valid_next[1] : old_valid_next[0];
    for (int h = 0; h < HALVES; h++) begin
      evict_done_row[h] <= wb_ready ? evict_done_row_next[1][h] : evict_done_row_next[0][h];
    end
  end

  always_comb begin
    for (int i = 0; i < LINK_WORDS; i++) begin
      wb_data[WORD_BITS * i +: WORD_BITS] = {{(WORD_BITS - STORED_BITS){1'b0}}, wb_words[i]};
    end
  end

  // refill requests and their tags, answered in order
  logic [2:0]          request_half;
  logic [1:0]          issue_if_ready;
  logic [REFILL_TAGS-1:0][2:0] tag_memory;
  logic [TAG_BITS-1:0] tag_write;
  logic [TAG_BITS-1:0] tag_read;
  logic [TAG_BITS:0]   tag_count;
  logic [2:0]          tag_head;

  assign request_half = pick(request_candidate, want_phase);
  assign tag_head = tag_memory[tag_read];

  // rf_req_ready arrives late from the link too, so every state that a request moves is worked out for
  // both of its values (index 1 for rf_req_ready high), and rf_req_ready selects last
  logic [1:0]                    rf_req_valid_next;
  logic [FRAME_ADDRESS_BITS-1:0] request_address;
  logic [2:0]                    tag_memory_next [2][REFILL_TAGS];
  logic [TAG_BITS-1:0]           tag_write_next [2];
  logic [5:0]                    request_row_next [2][HALVES];

  assign issue_if_ready[0] = (request_candidate != '0)
                           & ~rf_req_valid
                           & (tag_count != (TAG_BITS + 1)'(REFILL_TAGS));
  assign issue_if_ready[1] = (request_candidate != '0)
                           & (tag_count != (TAG_BITS + 1)'(REFILL_TAGS));
  assign request_address = link_address(held[request_half].view, held[request_half].tile_y,
                                        held[request_half].column, request_row[request_half]);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rf_req_valid_next[r] = ~port_reset & (issue_if_ready[r] | (rf_req_valid & ~1'(r)));

      for (int t = 0; t < REFILL_TAGS; t++) begin
        tag_memory_next[r][t] = (issue_if_ready[r] & (tag_write == TAG_BITS'(t))) ? request_half : tag_memory[t];
      end

      tag_write_next[r] = reset ? '0 : tag_write + TAG_BITS'(issue_if_ready[r]);

      for (int h = 0; h < HALVES; h++) begin
        request_row_next[r][h] = request_row[h];
        if (~reset & retarget[h]) begin
          request_row_next[r][h] = first_row(want[h].top);
        end else if (~reset & issue_if_ready[r] & (request_half == 3'(h))) begin
          request_row_next[r][h] = request_row[h] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rf_req_valid <= rf_req_ready ? rf_req_valid_next[1] : rf_req_valid_next[0];
    tag_write <= rf_req_ready ? tag_write_next[1] : tag_write_next[0];
    for (int t = 0; t < REFILL_TAGS; t++) begin
      tag_memory[t] <= rf_req_ready ? tag_memory_next[1][t] : tag_memory_next[0][t];
    end
    for (int h = 0; h < HALVES; h++) begin
      request_row[h] <= rf_req_ready ? request_row_next[1][h] : request_row_next[0][h];
    end
    if (rf_req_ready ? issue_if_ready[1] : issue_if_ready[0]) begin
      rf_req_addr <= request_address;
    end
  end

  // half state updates
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
      dirty <= '0;
    end else begin
      for (int h = 0; h < HALVES; h++) begin
        if (retarget[h]) begin
          held_valid[h] <= want_valid[h];
          held[h] <= want[h];
          dirty[h] <= 1'b0;
        end else begin
          if (tile_start & want_in_tile[h]) begin
            dirty[h] <= 1'b1;
          end
        end
        if (handover[h]) begin
          old[h] <= held[h];
          evict_row[h] <= first_row(held[h].top);
        end
        if (evict_issue & (evict_half == 3'(h))) begin
          evict_row[h] <= evict_row[h] + 6'd1;
        end
      end
    end
  end

  // refill slots: rf_data is captured straight into a free slot, whose words then wait for the
  // row's eviction read and for free bank write cycles
  logic [4:0]              refill_row [REFILL_SLOTS];
  logic [7:0]              refill_pending [REFILL_SLOTS];
  logic [REFILL_SLOTS-1:0] refill_order_ok;
  logic                    refill_oldest;
  data_t                   refill_data [REFILL_SLOTS][LINK_WORDS];
  logic                    capture_slot;
  logic [7:0]              refill_unwritten [REFILL_SLOTS];

  logic [BANKS-1:0]        write_taken;
  logic [BANKS-1:0]        write_slot;

  assign capture_slot = refill_valid[0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mover_write_request[b] = 1'b0;
      mover_write_address[b] = '0;
      mover_write_data[b] = '0;
      write_slot[b] = 1'b0;
      for (int k = REFILL_SLOTS - 1; k >= 0; k--) begin
        logic       s;
        logic [3:0] word;
        s = refill_oldest ^ k[0];
        word = word_in_bank(4'(b), refill_half[s]);
        if (refill_valid[s] & refill_order_ok[s] & ~word[3] & refill_pending[s][word[2:0]]) begin
          mover_write_request[b] = 1'b1;
          mover_write_address[b] = {block_of(refill_half[s], word[2:0]), refill_row[s]};
          mover_write_data[b] = {{(WORD_BITS - STORED_BITS){1'b0}}, refill_data[s][word[2:0]]};
          write_slot[b] = s;
        end
      end
      write_taken[b] = mover_write_request[b] & mover_write_grant[b];
    end
  end

  always_comb begin
    for (int s = 0; s < REFILL_SLOTS; s++) begin
      refill_unwritten[s] = refill_pending[s];
      for (int i = 0; i < LINK_WORDS; i++) begin
        logic [3:0] bank;
        bank = bank_of(refill_half[s], 3'(i));
        if (write_taken[bank] & (write_slot[bank] == 1'(s))) begin
          refill_unwritten[s][i] = 1'b0;
        end
      end
    end
  end

  // a row may be written once the old contents of that row have gone to the write-back register
  logic [REFILL_SLOTS-1:0] slot_row_read;
  logic                    capture_row_read;

  function automatic logic row_read_out(input logic       old_present,
                                        input logic       old_top,
                                        input logic [4:0] old_last_row,
                                        input logic [5:0] done_row,
                                        input logic [4:0] row);
    return ~old_present
         | ({1'b0, row} < first_row(old_top))
         | (row > old_last_row)
         | ({1'b0, row} < done_row);
  endfunction

  always_comb begin
    for (int s = 0; s < REFILL_SLOTS; s++) begin
      slot_row_read[s] = row_read_out(old_valid[refill_half[s]], old[refill_half[s]].top,
                                      old[refill_half[s]].last_row, evict_done_row[refill_half[s]],
                                      refill_row[s]);
    end
    capture_row_read = row_read_out(old_valid[tag_head], old[tag_head].top, old[tag_head].last_row,
                                    evict_done_row[tag_head], answer_row[tag_head][4:0]);
  end

  // refill answers
  logic [TAG_BITS-1:0]     tag_read_next [2];
  logic [TAG_BITS:0]       tag_count_next [2][2];
  logic [5:0]              answer_row_next [2][HALVES];
  logic [REFILL_SLOTS-1:0] refill_valid_next [2];
  logic [1:0]              rf_ready_next;
  logic [1:0]              refill_oldest_next;
  logic [2:0]              refill_half_next [2][REFILL_SLOTS];
  logic [4:0]              refill_row_next [2][REFILL_SLOTS];
  logic [7:0]              refill_pending_next [2][REFILL_SLOTS];
  logic [REFILL_SLOTS-1:0] refill_order_ok_next [2];

  // rf_valid arrives late from the link, so we work out each next state for both of its values
  // (index 1 for rf_valid high), and rf_valid selects between them last
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      logic                    capture;
      logic [REFILL_SLOTS-1:0] fill;
      logic [REFILL_SLOTS-1:0] occupied;
      capture = 1'(v) & rf_ready;

      tag_read_next[v] = reset ? '0 : tag_read + TAG_BITS'(capture);
      for (int r = 0; r < 2; r++) begin
        tag_count_next[r][v] = reset ? '0 : tag_count + (TAG_BITS + 1)'(issue_if_ready[r]) - (TAG_BITS + 1)'(capture);
      end

      for (int h = 0; h < HALVES; h++) begin
        answer_row_next[v][h] = answer_row[h];
        if (~reset & retarget[h]) begin
          answer_row_next[v][h] = first_row(want[h].top);
        end else if (~reset & capture & (tag_head == 3'(h))) begin
          answer_row_next[v][h] = answer_row[h] + 6'd1;
        end
      end

      for (int s = 0; s < REFILL_SLOTS; s++) begin
        fill[s] = capture & (capture_slot == 1'(s));
        occupied[s] = (refill_valid[s] & (refill_unwritten[s] != 8'h00)) | fill[s];
        refill_half_next[v][s] = fill[s] ? tag_head : refill_half[s];
        refill_row_next[v][s] = fill[s] ? answer_row[tag_head][4:0] : refill_row[s];
        refill_pending_next[v][s] = fill[s] ? 8'hff : refill_unwritten[s];
        refill_order_ok_next[v][s] = fill[s] ? capture_row_read : (refill_valid[s] & slot_row_read[s]);
      end
      refill_valid_next[v] = reset ? '0 : occupied;
      rf_ready_next[v] = ~port_reset & (occupied != '1);

      refill_oldest_next[v] = refill_oldest;
      if (reset) begin
        refill_oldest_next[v] = 1'b0;
      end else if (capture & occupied[~capture_slot]) begin
        refill_oldest_next[v] = ~capture_slot;
      end else if (occupied == 2'b01) begin
        refill_oldest_next[v] = 1'b0;
      end else if (occupied == 2'b10) begin
        refill_oldest_next[v] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_read <= rf_valid ? tag_read_next[1] : tag_read_next[0];
    if (rf_req_ready) begin
      tag_count <= rf_valid ? tag_count_next[1][1] : tag_count_next[1][0];
    end else begin
      tag_count <= rf_valid ? tag_count_next[0][1] : tag_count_next[0][0];
    end
    for (int h = 0; h < HALVES; h++) begin
      answer_row[h] <= rf_valid ? answer_row_next[1][h] : answer_row_next[0][h];
    end
    refill_valid <= rf_valid ? refill_valid_next[1] : refill_valid_next[0];
    rf_ready <= rf_valid ? rf_ready_next[1] : rf_ready_next[0];
    refill_oldest <= rf_valid ? refill_oldest_next[1] : refill_oldest_next[0];
    for (int s = 0; s < REFILL_SLOTS; s++) begin
      refill_half[s] <= rf_valid ? refill_half_next[1][s] : refill_half_next[0][s];
      refill_row[s] <= rf_valid ? refill_row_next[1][s] : refill_row_next[0][s];
      refill_pending[s] <= rf_valid ? refill_pending_next[1][s] : refill_pending_next[0][s];
    end
    refill_order_ok <= rf_valid ? refill_order_ok_next[1] : refill_order_ok_next[0];
  end

  // the data of a free slot follows rf_data whenever rf_ready is up, so rf_valid drives only the
  // slot's control bits
  always_ff @(posedge clk) begin
    for (int s = 0; s < REFILL_SLOTS; s++) begin
      if (rf_ready & (capture_slot == 1'(s))) begin
        for (int i = 0; i < LINK_WORDS; i++) begin
          refill_data[s][i] <= rf_data[WORD_BITS * i +: STORED_BITS];
        end
      end
    end
  end

  // flush and idle
  logic window_empty;
  logic links_empty;

  assign links_empty = (slot_valid == '0)
                     & ~wb_valid
                     & ~rf_req_valid
                     & (tag_count == '0)
                     & (refill_valid == '0);
  assign window_empty = (held_valid == '0) & (old_valid == '0) & links_empty & ~settling;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      flushing <= 1'b0;
      flush_after_tile <= 1'b0;
      mover_idle <= 1'b1;
    end else begin
      // tile_request stays up in the cycle of tile_start, when the tile has already started
      if (flush_request & tile_request & ~tile_start) begin
        flush_after_tile <= 1'b1;
      end else if (tile_start) begin
        flush_after_tile <= 1'b0;
      end
      if (flush_request) begin
        flush_pending <= 1'b1;
      end else if (flush_start) begin
        flush_pending <= 1'b0;
      end
      if (flush_start) begin
        flushing <= 1'b1;
      end else if (window_empty) begin
        flushing <= 1'b0;
      end
      mover_idle <= links_empty
                  & ~settling
                  & (old_valid == '0)
                  & ((held_matches & (~held_valid | complete)) == '1);
    end
  end

  // the agent answers only requests that the mover made
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (~(rf_valid & rf_ready) | (tag_count != '0));
    end
  end

endmodule
