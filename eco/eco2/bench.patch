--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -5,7 +5,7 @@
 BENCH_FLAGS ?=
 BENCH_PERIOD_NS ?= 0.943
 BENCH_RUNS ?= workload vectors backpressure malformed ring reset_core reset_ring reset_config reset_min flush \
-  eco1_directed
+  eco2_fill eco2_commit
 
 BENCH_TB := tb/meshwork_thf_tb.sv tb/thf_tb_agent.sv tb/thf_tb_ring.sv
 BENCH_MODELS := sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv
--- a/tb/meshwork_thf_tb.sv
+++ b/tb/meshwork_thf_tb.sv
@@ -23,6 +23,7 @@
   localparam logic [7:0] FRAME_WIDTH = 8'h05;
   localparam logic [7:0] HEIGHT_LOW = 8'h06;
   localparam logic [7:0] HEIGHT_HIGH = 8'h07;
+  localparam logic [7:0] FILL_CONFIDENCE = 8'h08;
   localparam logic [7:0] TILE_COUNT = 8'h10;
   localparam logic [7:0] STATUS = 8'h18;
 
@@ -149,8 +150,8 @@
 
   // case data
   string test_name;
-  // info, expected outputs and frame buffer of revision 1, for the stimulus of the run of the same name
-  string revision_cases = "eco1_";
+  // info, expected outputs and frame buffer of revision 2, for the stimulus of the run of the same name
+  string revision_cases = "eco2_";
   string result_name;
   logic [31:0] info [0:INFO_WORDS-1];
   logic [123:0] stream [0:MAX_BEATS-1];
@@ -364,6 +365,10 @@
 
   task automatic load_case();
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    read_case();
+  endtask
+
+  task automatic read_case();
     if (test_name.len() > revision_cases.len() && test_name.substr(0, revision_cases.len() - 1) == revision_cases)
       result_name = test_name;
     else
@@ -398,10 +403,11 @@
     expect_byte(value, expected, $sformatf("write of 0x%02x to register 0x%02x returned", data, address));
   endtask
 
-  // shadow registers of configuration slot, in one run of packets
+  // Shadow registers of configuration slot, in one run of packets. Cases made for revision 2 give
+  // FILL_CONFIDENCE in bits 10:8 of the first field, and the others leave it at its reset value.
   task automatic write_config(input int slot, input bit blend_only = 1'b0);
-    logic [7:0] values [0:5];
-    logic [7:0] masks [0:5];
+    logic [7:0] values [0:6];
+    logic [7:0] masks [0:6];
     int count;
     values[0] = 8'(config_field(slot, 0));
     values[1] = 8'(config_field(slot, 1));
@@ -409,8 +415,9 @@
     values[3] = 8'(config_field(slot, 2));
     values[4] = 8'(config_field(slot, 3));
     values[5] = 8'(config_field(slot, 3) >> 8);
-    masks = '{8'h07, 8'hFF, 8'hFF, 8'h7F, 8'hFF, 8'h07};
-    count = blend_only ? 3 : 6;
+    values[6] = 8'(config_field(slot, 0) >> 8);
+    masks = '{8'h07, 8'hFF, 8'hFF, 8'h7F, 8'hFF, 8'h07, 8'h07};
+    count = blend_only ? 3 : info[7] >= 2 ? 7 : 6;
     for (int k = 0; k < count; k++) begin
       ring.transmit[3 * k] = 8'h00;
       ring.transmit[3 * k + 1] = BLEND_SHIFT + 8'(k);
@@ -831,7 +838,8 @@
     expect_register(FRAME_WIDTH, 8'd120);
     expect_register(HEIGHT_LOW, 8'h38);
     expect_register(HEIGHT_HIGH, 8'h04);
-    for (int address = 8'h08; address <= 8'h1F; address++) expect_register(8'(address), 8'h00);
+    expect_register(FILL_CONFIDENCE, 8'h01);
+    for (int address = 8'h09; address <= 8'h1F; address++) expect_register(8'(address), 8'h00);
     expect_register(8'h80, 8'h00);
     expect_register(8'hFF, 8'h00);
 
@@ -845,9 +853,11 @@
     write_expect(IDENTITY, 8'h00, 8'h7F);
     write_expect(TILE_COUNT, 8'hFF, 8'h00);
     write_expect(STATUS, 8'hFF, 8'h00);
-    write_expect(8'h08, 8'h55, 8'h00);
+    write_expect(FILL_CONFIDENCE, 8'hFD, 8'h05);
+    write_expect(8'h09, 8'h55, 8'h00);
     write_expect(8'hFF, 8'h55, 8'h00);
-    expect_register(8'h08, 8'h00);
+    expect_register(8'h09, 8'h00);
+    expect_register(FILL_CONFIDENCE, 8'h05);
     expect_register(BLEND_SHIFT, 8'h07);
     expect_register(FRAME_WIDTH, 8'h7F);
     expect_register(HEIGHT_HIGH, 8'h07);
@@ -904,6 +914,16 @@
     expect_byte(ring.receive[5], 8'(config_field(3, 0)), "write to BLEND_SHIFT during a commit returned");
     wait_control_clear(0, ring.sample_time[2], 10 * RING_PERIOD_NS);
     expect_register(BLEND_SHIFT, 8'(config_field(3, 0)));
+
+    // FILL_CONFIDENCE likewise, and back to its reset value, which the tiles of this run use
+    load_transmit({8'h00, CONTROL, COMMIT, 8'h00, FILL_CONFIDENCE, 8'h06}, 6);
+    ring.packets(2);
+    for (int k = 0; k < 2; k++) ring.check_returned(k);
+    if (!ring.receive[2][0]) fail("COMMIT did not set commit pending");
+    expect_byte(ring.receive[5], 8'h05, "write to FILL_CONFIDENCE during a commit returned");
+    wait_control_clear(0, ring.sample_time[2], 10 * RING_PERIOD_NS);
+    expect_register(FILL_CONFIDENCE, 8'h05);
+    write_expect(FILL_CONFIDENCE, 8'h01, 8'h01);
     load_transmit({8'h00, CONTROL, COMMIT, 8'h00, CONTROL, COMMIT}, 6);
     ring.packets(2);
     for (int k = 0; k < 2; k++) ring.check_returned(k);
@@ -1167,6 +1187,7 @@
     agent.answer_gap_percent = 20;
     send(marker(1));
     wait_source(256);
+    write_expect(FILL_CONFIDENCE, 8'h06, 8'h06);
     snapshot();
     wait_source(128 * marker(0) + 30);
 
@@ -1190,6 +1211,7 @@
     expect_register(THRESHOLD_HIGH, 8'h01);
     expect_register(FRAME_WIDTH, 8'd120);
     expect_register(HEIGHT_LOW, 8'h38);
+    expect_register(FILL_CONFIDENCE, 8'h01);
     expect_register(TILE_COUNT, 8'h00);
     expect_register(STATUS, 8'h00);
 
@@ -1459,6 +1481,72 @@
     finish_stream(STATUS_IDLE);
   endtask
 
+  // Commits of FILL_CONFIDENCE in the middle of a tile, first with the input stopped and then with the
+  // output held: the tile keeps its value and the next one takes the new one. A core reset then makes
+  // the reset value active and keeps the shadow, and a ring reset alone in mid-traffic clears the
+  // shadow and keeps the active value.
+  task automatic run_eco2_commit();
+    int stop;
+    int stalled_at;
+    configure(0);
+    agent_fast();
+
+    stop = 128 * marker(0) + 64;
+    source_limit = stop;
+    wait_source(stop);
+    wait_clk(200);
+    write_config(1);
+    commit();
+    if (source_index != stop) fail($sformatf("input at beat %0d during the commit, not %0d", source_index, stop));
+    $display("commit with the input stopped at beat 64 of tile %0d", marker(0));
+
+    source_limit = 128 * marker(1) + 100;
+    wait_source(128 * marker(1) + 20);
+    sink_hold = 1'b1;
+    wait_clk(300);
+    stalled_at = source_index;
+    write_config(2);
+    commit();
+    if (source_index >= 128 * (marker(1) + 1)) fail("the next tile started before the commit under backpressure");
+    $display("commit under backpressure with the input stalled at beat %0d of tile %0d", stalled_at % 128, stalled_at / 128);
+    sink_hold = 1'b0;
+    send(marker(2));
+    wait_outputs(128 * marker(2));
+    commit(1'b1);
+    wait_idle();
+    check_status(STATUS_IDLE, 8'hFF);
+    check_counters();
+
+    pulse_reset(1'b1, 1'b0, 4 * RING_PERIOD_NS);
+    expect_register(FILL_CONFIDENCE, 8'(config_field(2, 0) >> 8));
+    geometry(3);
+    send(marker(3));
+    wait_outputs(128 * marker(3));
+    commit(1'b1);
+    wait_idle();
+    check_status(STATUS_IDLE, 8'hFF);
+    check_counters();
+    geometry(2);
+
+    send(tile_total);
+    wait_source(128 * marker(4) + 50);
+    pulse_reset(1'b0, 1'b1, 50.0);
+    wait_outputs(beat_total);
+    expect_register(FILL_CONFIDENCE, 8'h01);
+    write_config(2);
+    commit(1'b1);
+    finish_stream(STATUS_IDLE);
+  endtask
+
+  // The stimulus of another run after this one's, from both resets and its own frame buffer, so that
+  // revision 2 keeps to twelve runs.
+  task automatic next_case(input string name);
+    restart(0, 0);
+    test_name = name;
+    read_case();
+    start_run(60.0);
+  endtask
+
   // Flushes written while a tile whose first beat was accepted still waits at the input gate: for its
   // reload, for an output credit, and last for a reload under a flush every 20 ring cycles. Each point
   // starts from both resets. Every tile completes, and once a snapshot shows flush busy clear and idle
@@ -1615,6 +1703,12 @@
       "reset_min": run_reset_min();
       "flush": run_flush();
       "eco1_directed": run_segments();
+      "eco2_fill": begin
+        run_segments();
+        next_case("eco1_directed");
+        run_segments();
+      end
+      "eco2_commit": run_eco2_commit();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
