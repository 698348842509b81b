--- a/rtl/thf_lane.sv
+++ b/rtl/thf_lane.sv
@@ -219,6 +219,12 @@
               | ({STORED_BITS{d_peer_forward[3]}} & peer_written_word);
   end
 
+  // The insert compare in G needs depth - 4, so we take it here with its borrow. Its two low bits
+  // are the depth's own and come from g_pixel.
+  logic [DEPTH_BITS:2] insert_margin;
+
+  assign insert_margin = {1'b0, d_pixel.depth[DEPTH_BITS-1:2]} - 1'b1;
+
   // stage G registers
   logic                         g_valid;
   logic                         g_access;
@@ -231,6 +237,7 @@
   pixel_t                       g_pixel;
   logic                         g_inside;
   logic [DEPTH_BITS:0]          g_margin;
+  logic [DEPTH_BITS:2]          g_insert_margin;
   logic [2:0]                   g_shift;
   logic                         g_last;
   logic [6:0]                   g_beat;
@@ -266,6 +273,7 @@
     g_pixel <= d_pixel;
     g_inside <= d_inside;
     g_margin <= d_margin;
+    g_insert_margin <= insert_margin;
     g_shift <= d_shift;
     g_last <= d_last;
     g_beat <= d_beat;
@@ -303,7 +311,8 @@
   end
 
   assign confidence_zero = old_confidence == '0;
-  assign depth_reached = g_pixel.depth >= old_depth;
+  assign depth_reached = ~g_insert_margin[DEPTH_BITS]
+                       & ({g_insert_margin[DEPTH_BITS-1:2], g_pixel.depth[1:0]} >= old_depth);
   assign depth_far = ~g_margin[DEPTH_BITS] & (g_margin[DEPTH_BITS-1:0] > old_depth);
   assign insert = g_access & ~g_pixel.hole & (confidence_zero | depth_reached);
   assign replace = confidence_zero | depth_far;
