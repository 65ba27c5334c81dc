diff --git a/rtl/mxe_part_node.sv b/rtl/mxe_part_node.sv
index 54d1f99..b76dbcf 100644
--- a/rtl/mxe_part_node.sv
+++ b/rtl/mxe_part_node.sv
@@ -91,6 +91,14 @@ module mxe_part_node (
   logic [3:0]  last_lane;
   logic [1:0]  last_class;
   logic [15:0] last_tile;
+  logic        last_clear;
+  logic        last_keep;
+
+  assign last_clear = reg_write && reg_addr == ADDR_LAST;
+
+  // An uncorrectable event stays in LAST until a clearing write, and class 1 and 2 events
+  // after it are only counted. A clear at the event's own edge lets the event load.
+  assign last_keep = last_class == CLASS_UNCORRECTABLE && (event_class == CLASS_CORRECTED || event_class == CLASS_CSUM_ONLY) && !last_clear;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -98,11 +106,16 @@ module mxe_part_node (
       last_lane <= 4'd0;
       last_class <= 2'd0;
       last_tile <= 16'd0;
-    end else if (evt_valid) begin
+    end else if (evt_valid && !last_keep) begin
       last_row <= event_row;
       last_lane <= event_lane;
       last_class <= event_class;
       last_tile <= event_tile;
+    end else if (last_clear) begin
+      last_row <= 7'd0;
+      last_lane <= 4'd0;
+      last_class <= 2'd0;
+      last_tile <= 16'd0;
     end
   end
 
