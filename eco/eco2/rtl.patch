--- a/rtl/meshwork_thf.sv
+++ b/rtl/meshwork_thf.sv
@@ -185,6 +185,7 @@
   logic [1:0][6:0]               pair_address;
   logic [2:0]                    pair_blend_shift;
   logic [DEPTH_BITS-1:0]         pair_replace_threshold;
+  logic [2:0]                    lane_fill_confidence;
 
   thf_in in (
     .clk                    (clk),
@@ -220,7 +221,8 @@
     .pair_bank              (pair_bank),
     .pair_address           (pair_address),
     .pair_blend_shift       (pair_blend_shift),
-    .pair_replace_threshold (pair_replace_threshold)
+    .pair_replace_threshold (pair_replace_threshold),
+    .lane_fill_confidence   (lane_fill_confidence)
   );
 
   // lanes, one per pixel of the pair
@@ -259,6 +261,7 @@
       .address              (pair_address[lane]),
       .blend_shift          (pair_blend_shift),
       .replace_threshold    (pair_replace_threshold),
+      .fill_confidence      (lane_fill_confidence),
       .flight_valid         (flight_valid[lane]),
       .flight_bank          (flight_bank[lane]),
       .flight_address       (flight_address[lane]),
--- a/rtl/thf_in.sv
+++ b/rtl/thf_in.sv
@@ -49,7 +49,8 @@
   output logic [1:0][3:0]              pair_bank,
   output logic [1:0][6:0]              pair_address,
   output logic [2:0]                   pair_blend_shift,
-  output logic [DEPTH_BITS-1:0]        pair_replace_threshold
+  output logic [DEPTH_BITS-1:0]        pair_replace_threshold,
+  output logic [2:0]                   lane_fill_confidence
 );
 
   // skid buffer
@@ -401,6 +402,27 @@
     end
   end
 
+  // The fill confidence is needed only in lane stage G, so we keep one copy for the tile in G
+  // rather than carry it with every pair. The lanes never stall, so beat 0, which is in stage A
+  // while tile_started is high, enters G at the edge at which first_pair_stage[1] is high.
+  // header_config still holds the tile's value then, because the next tile's beat 0 cannot be
+  // accepted before this tile's last.
+  logic [1:0] first_pair_stage;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      first_pair_stage <= '0;
+    end else begin
+      first_pair_stage <= {first_pair_stage[0], tile_started};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (first_pair_stage[1]) begin
+      lane_fill_confidence <= header_config.fill_confidence;
+    end
+  end
+
   // tile events and errors
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/thf_lane.sv
+++ b/rtl/thf_lane.sv
@@ -23,6 +23,7 @@
   input  logic [BANK_ADDRESS_BITS-1:0]       address,
   input  logic [2:0]                         blend_shift,
   input  logic [DEPTH_BITS-1:0]              replace_threshold,
+  input  logic [2:0]                         fill_confidence,
 
   // accesses in flight and forwarded words, this lane's and the other lane's
   output logic [3:0]                         flight_valid,
@@ -373,7 +374,7 @@
     gate_confidence <= new_confidence;
     b_replace <= replace;
     b_old_rgb <= old_rgb;
-    b_temporal <= g_access & g_pixel.hole & ~confidence_zero;
+    b_temporal <= g_inside & g_pixel.hole & (old_confidence >= CONFIDENCE_BITS'(fill_confidence));
     b_bank <= g_bank;
     b_address <= g_address;
     b_pixel <= g_pixel;
--- a/rtl/thf_pkg.sv
+++ b/rtl/thf_pkg.sv
@@ -68,6 +68,7 @@
 
   // configuration that travels with a tile
   typedef struct packed {
+    logic [2:0] fill_confidence;
     logic [2:0] blend_shift;
     logic [DEPTH_BITS-1:0] replace_threshold;
     logic [6:0] frame_width_tiles;
@@ -75,6 +76,7 @@
   } config_t;
 
   parameter config_t CONFIG_RESET = '{
+    fill_confidence: 3'd1,
     blend_shift: 3'd2,
     replace_threshold: 16'd256,
     frame_width_tiles: 7'd120,
--- a/rtl/thf_ring.sv
+++ b/rtl/thf_ring.sv
@@ -43,6 +43,7 @@
   localparam logic [7:0] ADDRESS_FRAME_WIDTH = 8'h05;
   localparam logic [7:0] ADDRESS_HEIGHT_LOW = 8'h06;
   localparam logic [7:0] ADDRESS_HEIGHT_HIGH = 8'h07;
+  localparam logic [7:0] ADDRESS_FILL_CONFIDENCE = 8'h08;
   localparam logic [7:0] ADDRESS_TILE_LOW = 8'h10;
   localparam logic [7:0] ADDRESS_TILE_HIGH = 8'h11;
   localparam logic [7:0] ADDRESS_TEMPORAL_LOW = 8'h12;
@@ -234,6 +235,7 @@
         ADDRESS_FRAME_WIDTH: shadow_next.frame_width_tiles = ring_in_data[6:0];
         ADDRESS_HEIGHT_LOW: shadow_next.frame_height_lines[7:0] = ring_in_data;
         ADDRESS_HEIGHT_HIGH: shadow_next.frame_height_lines[10:8] = ring_in_data[2:0];
+        ADDRESS_FILL_CONFIDENCE: shadow_next.fill_confidence = ring_in_data[2:0];
         default: ;
       endcase
     end
@@ -291,6 +293,7 @@
       ADDRESS_FRAME_WIDTH: register_value = {1'b0, shadow_next.frame_width_tiles};
       ADDRESS_HEIGHT_LOW: register_value = shadow_next.frame_height_lines[7:0];
       ADDRESS_HEIGHT_HIGH: register_value = {5'd0, shadow_next.frame_height_lines[10:8]};
+      ADDRESS_FILL_CONFIDENCE: register_value = {5'd0, shadow_next.fill_confidence};
       ADDRESS_TILE_LOW: register_value = tile_count[7:0];
       ADDRESS_TILE_HIGH: register_value = tile_count[15:8];
       ADDRESS_TEMPORAL_LOW: register_value = temporal_count[7:0];
