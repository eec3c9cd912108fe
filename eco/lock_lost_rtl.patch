--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -123,6 +123,7 @@
   logic                write_inject;
   logic [COUNTERS-1:0] counter_clear;
   logic                fill_clear;
+  logic [2:0]          lock_lost_clear;
 
   assign write            = request_edge & request_write;
   assign write_ctrl       = write & select_ctrl;
@@ -131,6 +132,7 @@
   assign write_inject     = write & select_inject;
   assign counter_clear    = {COUNTERS{write & (|request_strobe)}} & select_counter;
   assign fill_clear       = write & (|request_strobe) & select_fill_max;
+  assign lock_lost_clear  = {3{write & select_status & request_strobe[1]}} & request_wdata[10:8];
 
   // configuration
   logic [1:0] inject_lane;
@@ -256,6 +258,25 @@
     assign counter_value[counter] = count;
   end
 
+  // sticky lock loss flags
+  // a set and a clear in one cycle leave the flag set
+  logic [2:0] lock_lost;
+  logic [2:0] lock_lost_set;
+
+  always_comb begin
+    for (int lane = 0; lane < 3; lane++) begin
+      lock_lost_set[lane] = increment[lane * 5 + 1][0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lock_lost <= 3'b000;
+    end else begin
+      lock_lost <= lock_lost_set | (lock_lost & ~lock_lost_clear);
+    end
+  end
+
   // fill high-water marks
   // a clear loads the count of its own cycle, or 0 on an idle lane, so that
   // the high-water mark since the clear includes the fill at the clear
@@ -301,7 +322,7 @@
                   & {7'd0, cfg_lock_window, 2'd0, cfg_lock_bad, 1'b0, cfg_lock_good};
     read_value |= {30{select_marker_cfg}} & {22'd0, cfg_marker_period};
     read_value |= {30{select_inject}} & {21'd0, inject_armed, 6'd0, inject_lane};
-    read_value |= {30{select_status}} & {25'd0, st_aligned, 1'b0, st_lane_lock};
+    read_value |= {30{select_status}} & {19'd0, lock_lost, 3'd0, st_aligned, 1'b0, st_lane_lock};
     read_value |= {30{select_skew}} & skew;
     read_value |= {30{select_fill_max}} & fill_max;
     for (int counter = 0; counter < COUNTERS; counter++) begin
