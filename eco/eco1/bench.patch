--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -4,7 +4,8 @@
 BENCH_JOBS ?= 3
 BENCH_FLAGS ?=
 BENCH_PERIOD_NS ?= 0.943
-BENCH_RUNS ?= workload vectors backpressure malformed ring reset_core reset_ring reset_config reset_min flush
+BENCH_RUNS ?= workload vectors backpressure malformed ring reset_core reset_ring reset_config reset_min flush \
+  eco1_directed
 
 BENCH_TB := tb/meshwork_thf_tb.sv tb/thf_tb_agent.sv tb/thf_tb_ring.sv
 BENCH_MODELS := sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv
@@ -46,6 +47,7 @@
 
 cases:
 	python3 tests/gen_cases.py
+	python3 tests/gen_eco_cases.py
 
 # Reset synchronizers and port flop resets in a netlist. The damaged sample must be rejected for its
 # port flop before the verdict on the netlist counts.
--- a/tb/meshwork_thf_tb.sv
+++ b/tb/meshwork_thf_tb.sv
@@ -2,7 +2,7 @@
 // Meshwork-THF top-level testbench; +test=NAME selects the run
 module meshwork_thf_tb;
 
-  localparam int MAX_TILES = 80;
+  localparam int MAX_TILES = 128;
   localparam int MAX_BEATS = MAX_TILES * 128;
   localparam int INFO_WORDS = 64;
   localparam int CONFIG_SLOT = 8;
@@ -149,6 +149,9 @@
 
   // case data
   string test_name;
+  // info, expected outputs and frame buffer of revision 1, for the stimulus of the run of the same name
+  string revision_cases = "eco1_";
+  string result_name;
   logic [31:0] info [0:INFO_WORDS-1];
   logic [123:0] stream [0:MAX_BEATS-1];
   logic [63:0] expect_beats [0:MAX_BEATS-1];
@@ -361,18 +364,22 @@
 
   task automatic load_case();
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (test_name.len() > revision_cases.len() && test_name.substr(0, revision_cases.len() - 1) == revision_cases)
+      result_name = test_name;
+    else
+      result_name = {revision_cases, test_name};
     for (int i = 0; i < INFO_WORDS; i++) info[i] = '0;
-    $readmemh($sformatf("tests/cases/%s_info.hex", test_name), info);
+    $readmemh($sformatf("tests/cases/%s_info.hex", result_name), info);
     $readmemh($sformatf("tests/cases/%s_stream.hex", test_name), stream);
-    $readmemh($sformatf("tests/cases/%s_expect.hex", test_name), expect_beats);
+    $readmemh($sformatf("tests/cases/%s_expect.hex", result_name), expect_beats);
     tile_total = int'(info[1]);
     beat_total = 128 * tile_total;
     if (tile_total == 0 || tile_total > MAX_TILES) begin
-      fail($sformatf("run %s: no case data (tests/cases/%s_info.hex)", test_name, test_name));
+      fail($sformatf("run %s: no case data (tests/cases/%s_info.hex)", test_name, result_name));
       finish_run();
     end
     agent.load(test_name, info[0], int'(info[3]), info[6][7:0]);
-    $display("run %s: %0d tiles, clk period %0.3f ns", test_name, tile_total, period_ns);
+    $display("run %s: %0d tiles, clk period %0.3f ns, results %s", test_name, tile_total, period_ns, result_name);
   endtask
 
   task automatic expect_byte(input logic [7:0] actual, input logic [7:0] expected, input string what);
@@ -661,7 +668,7 @@
     wait_idle();
     check_status(expected_status, 8'hFF);
     check_counters(tiles);
-    agent.check_frame(test_name, int'(info[2]));
+    agent.check_frame(result_name, int'(info[2]));
   endtask
 
   // raster rate, one tile start every 128 cycles from tile first to tile last
@@ -1245,7 +1252,7 @@
       end
       config_scenario(scenario);
     end
-    agent.check_frame(test_name, int'(info[2]));
+    agent.check_frame(result_name, int'(info[2]));
   endtask
 
   // Minimum-length resets from a random start, then core and both resets swept over a commit.
@@ -1416,6 +1423,42 @@
     end
   endtask
 
+  // Segments of a directed run, each under its own configuration slot after a flush, then the row
+  // turns among its tiles, each of which must run back to back.
+  task automatic run_segments();
+    longint interval;
+    int segments;
+    int turns;
+    int last;
+    segments = marker(0);
+    turns = marker(1 + segments);
+    configure(0);
+    agent_fast();
+    for (int segment = 0; segment < segments; segment++) begin
+      if (segment > 0) begin
+        wait_outputs(128 * marker(segment));
+        wait_idle();
+        write_config(segment);
+        commit(1'b1);
+        wait_idle();
+        geometry(segment);
+      end
+      $display("segment %0d: tiles %0d to %0d", segment, segment > 0 ? marker(segment) : 0, marker(1 + segment) - 1);
+      send(marker(1 + segment));
+    end
+    wait_outputs(beat_total);
+    for (int k = 0; k < turns; k++) begin
+      last = marker(2 + segments + k);
+      interval = tile_start_cycle[last + 1] - tile_start_cycle[last];
+      $display("turn %0d: tile %0d started %0d cycles after tile %0d", k, last + 1, interval, last);
+      if (interval != 128) fail($sformatf("tile %0d started %0d cycles after tile %0d, not back to back", last + 1,
+                                         interval, last));
+      check_tile_rate(last - 1, last);
+    end
+    commit(1'b1);
+    finish_stream(STATUS_IDLE);
+  endtask
+
   // Flushes written while a tile whose first beat was accepted still waits at the input gate: for its
   // reload, for an output credit, and last for a reload under a flush every 20 ring cycles. Each point
   // starts from both resets. Every tile completes, and once a snapshot shows flush busy clear and idle
@@ -1551,7 +1594,7 @@
     check_status(STATUS_IDLE, 8'hFF);
     check_counters();
     agent_errors = agent.errors;
-    agent.check_frame($sformatf("%s_point%0d", test_name, point), entry_count);
+    agent.check_frame($sformatf("%s_point%0d", result_name, point), entry_count);
     if (agent.errors != agent_errors)
       fail($sformatf("point %0d: the frame buffer lacks updates of tiles 0 to %0d once flush busy is clear and idle set",
                      point, tiles - 1));
@@ -1571,6 +1614,7 @@
       "reset_config": run_reset_config();
       "reset_min": run_reset_min();
       "flush": run_flush();
+      "eco1_directed": run_segments();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
