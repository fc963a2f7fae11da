diff -ru a/rtl/frx_top.v b/rtl/frx_top.v
--- a/rtl/frx_top.v
+++ b/rtl/frx_top.v
@@ -303,16 +303,20 @@
     wire [3:0]  top_counter_select;
     wire [15:0] top_counter_value;
     wire        drop_seen;
+    wire        egress_held;
+    wire        egress_stall = egress_valid && !egress_ready;
 
     frx_top_counters u_counters (
-        .clk         (core_clk),
-        .rst_n       (core_rst_n),
-        .count_event (count_event),
-        .lost_amount (lost_amount),
-        .clear       (counter_clear),
-        .select      (top_counter_select),
-        .value       (top_counter_value),
-        .drop_seen   (drop_seen)
+        .clk          (core_clk),
+        .rst_n        (core_rst_n),
+        .count_event  (count_event),
+        .lost_amount  (lost_amount),
+        .clear        (counter_clear),
+        .egress_stall (egress_stall),
+        .select       (top_counter_select),
+        .value        (top_counter_value),
+        .drop_seen    (drop_seen),
+        .egress_held  (egress_held)
     );
 
     // Register port and its two handshakes
@@ -381,6 +385,7 @@
         .lockstep            (lockstep),
         .cfg_valid           (cfg_valid),
         .drop_seen           (drop_seen),
+        .egress_held         (egress_held),
         .lane_counter_select (lane_counter_select),
         .lane_counter_value  (lane_counter_value),
         .top_counter_select  (top_counter_select),
diff -ru a/rtl/frx_top_counters.v b/rtl/frx_top_counters.v
--- a/rtl/frx_top_counters.v
+++ b/rtl/frx_top_counters.v
@@ -6,9 +6,11 @@
     input  wire [13:0] count_event,
     input  wire [11:0] lost_amount,
     input  wire        clear,
+    input  wire        egress_stall,
     input  wire [3:0]  select,
     output reg  [15:0] value,
-    output reg         drop_seen
+    output reg         drop_seen,
+    output reg         egress_held
 );
 
     localparam COUNTERS     = 14;
@@ -66,6 +68,17 @@
         end
     end
 
+    // Note a beat held at the egress since the last clear
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            egress_held <= 1'b0;
+        end else if (clear) begin
+            egress_held <= 1'b0;
+        end else if (egress_stall) begin
+            egress_held <= 1'b1;
+        end
+    end
+
     // Select the counter to read
     integer slot;
 
diff -ru a/rtl/frx_top_status_port.v b/rtl/frx_top_status_port.v
--- a/rtl/frx_top_status_port.v
+++ b/rtl/frx_top_status_port.v
@@ -14,6 +14,7 @@
     input  wire [3:0]  lockstep,
     input  wire        cfg_valid,
     input  wire        drop_seen,
+    input  wire        egress_held,
 
     output wire [2:0]  lane_counter_select,
     input  wire [63:0] lane_counter_value,
@@ -47,16 +48,19 @@
     reg [63:0] lane_value;
     reg [3:0]  lane_up_q;
     reg [3:0]  lockstep_q;
+    reg        egress_held_q;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            lane_value <= 64'd0;
-            lane_up_q  <= 4'd0;
-            lockstep_q <= 4'd0;
+            lane_value    <= 64'd0;
+            lane_up_q     <= 4'd0;
+            lockstep_q    <= 4'd0;
+            egress_held_q <= 1'b0;
         end else begin
-            lane_value <= lane_counter_value;
-            lane_up_q  <= lane_up;
-            lockstep_q <= lockstep;
+            lane_value    <= lane_counter_value;
+            lane_up_q     <= lane_up;
+            lockstep_q    <= lockstep;
+            egress_held_q <= egress_held;
         end
     end
 
@@ -116,7 +120,7 @@
                 default: read_value = lane_value[63:48];
             endcase
         end else begin
-            read_value = {6'd0, drop_seen, cfg_valid, lockstep_q, lane_up_q};
+            read_value = {5'd0, egress_held_q, drop_seen, cfg_valid, lockstep_q, lane_up_q};
         end
     end
 
