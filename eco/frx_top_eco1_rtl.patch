diff -ru a/rtl/frx_top.v b/rtl/frx_top.v
--- a/rtl/frx_top.v
+++ b/rtl/frx_top.v
@@ -302,6 +302,7 @@
     // Top counters
     wire [3:0]  top_counter_select;
     wire [15:0] top_counter_value;
+    wire        drop_seen;
 
     frx_top_counters u_counters (
         .clk         (core_clk),
@@ -310,7 +311,8 @@
         .lost_amount (lost_amount),
         .clear       (counter_clear),
         .select      (top_counter_select),
-        .value       (top_counter_value)
+        .value       (top_counter_value),
+        .drop_seen   (drop_seen)
     );
 
     // Register port and its two handshakes
@@ -378,6 +380,7 @@
         .lane_up             (lane_up),
         .lockstep            (lockstep),
         .cfg_valid           (cfg_valid),
+        .drop_seen           (drop_seen),
         .lane_counter_select (lane_counter_select),
         .lane_counter_value  (lane_counter_value),
         .top_counter_select  (top_counter_select),
diff -ru a/rtl/frx_top_counters.v b/rtl/frx_top_counters.v
--- a/rtl/frx_top_counters.v
+++ b/rtl/frx_top_counters.v
@@ -7,11 +7,14 @@
     input  wire [11:0] lost_amount,
     input  wire        clear,
     input  wire [3:0]  select,
-    output reg  [15:0] value
+    output reg  [15:0] value,
+    output reg         drop_seen
 );
 
     localparam COUNTERS     = 14;
     localparam LOST_COUNTER = 7;
+    localparam FIRST_DROP   = 3;
+    localparam LAST_DROP    = 7;
 
     // Register the events
     reg [COUNTERS-1:0] event_q;
@@ -52,6 +55,17 @@
         end
     endgenerate
 
+    // Note a drop or loss since the last clear
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            drop_seen <= 1'b0;
+        end else if (clear) begin
+            drop_seen <= 1'b0;
+        end else if (|event_q[LAST_DROP:FIRST_DROP]) begin
+            drop_seen <= 1'b1;
+        end
+    end
+
     // Select the counter to read
     integer slot;
 
diff -ru a/rtl/frx_top_status_port.v b/rtl/frx_top_status_port.v
--- a/rtl/frx_top_status_port.v
+++ b/rtl/frx_top_status_port.v
@@ -13,6 +13,7 @@
     input  wire [3:0]  lane_up,
     input  wire [3:0]  lockstep,
     input  wire        cfg_valid,
+    input  wire        drop_seen,
 
     output wire [2:0]  lane_counter_select,
     input  wire [63:0] lane_counter_value,
@@ -115,7 +116,7 @@
                 default: read_value = lane_value[63:48];
             endcase
         end else begin
-            read_value = {7'd0, cfg_valid, lockstep_q, lane_up_q};
+            read_value = {6'd0, drop_seen, cfg_valid, lockstep_q, lane_up_q};
         end
     end
 
