diff --git a/rtl/control_registers.v b/rtl/control_registers.v
index eef1097..961e57a 100644
--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -61,6 +61,7 @@ module control_registers (
     reg        seed_load_q;
     reg        alarm_seen_q;
     reg        alarm_previous_q;
+    reg        overflow_seen_q;
 
     reg [31:0] lookup_count_q;
     reg [31:0] hit_count_q;
@@ -105,6 +106,7 @@ module control_registers (
     wire probe_limit_legal = (probe_limit_merged != 5'd0) && (probe_limit_merged <= 5'd16);
     wire seed_legal = (seed_high_merged != 32'b0) || (seed_low_staged_q != 32'b0);
     wire clear_alarm_seen = access_strobe[0] & access_write_data[4];
+    wire clear_overflow_seen = access_strobe[0] & access_write_data[5];
 
     // address decode
     wire address_mapped = (access_address[9:4] == 6'b0) && (access_address[3:0] != 4'd7);
@@ -164,10 +166,20 @@ module control_registers (
             alarm_seen_q <= 1'b0;
         else if (alarm_rise)
             alarm_seen_q <= 1'b1;
-        else if (write_status & clear_alarm_seen)
+        else if (write_status & clear_alarm_seen & ~alarm_level)
             alarm_seen_q <= 1'b0;
     end
 
+    // overflow status: set on the edge at which OVERFLOW_COUNT counts, and a clear on that edge loses
+    always @(posedge clk) begin
+        if (!reset_n)
+            overflow_seen_q <= 1'b0;
+        else if (transfer_valid & transfer_status[2])
+            overflow_seen_q <= 1'b1;
+        else if (write_status & clear_overflow_seen)
+            overflow_seen_q <= 1'b0;
+    end
+
     // event counters
     always @(posedge clk) begin
         if (!reset_n) begin
@@ -202,7 +214,7 @@ module control_registers (
     // read multiplexer
     wire engine_ready = ~sweep_busy & ~hash_busy & ~alarm_level;
 
-    assign status_value = {27'b0, alarm_seen_q, alarm_level, hash_busy, sweep_busy, engine_ready};
+    assign status_value = {26'b0, overflow_seen_q, alarm_seen_q, alarm_level, hash_busy, sweep_busy, engine_ready};
 
     reg [31:0] read_value;
 
