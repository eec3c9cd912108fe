--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -30,6 +30,7 @@
   input  logic [2:0]  lane_locked,
   input  logic        aligned,
   input  logic [29:0] skew,
+  input  logic [29:0] held_count,
   input  logic [2:0]  bad_header_event,
   input  logic [2:0]  lock_loss_event,
   input  logic [2:0]  write_marker_fault,
@@ -80,6 +81,7 @@
   logic                select_inject;
   logic                select_status;
   logic                select_skew;
+  logic                select_fill_max;
   logic [COUNTERS-1:0] select_counter;
   logic                mapped;
   logic                word_aligned;
@@ -96,6 +98,7 @@
   assign select_inject     = low_page && request_address[5:2] == 4'h3;
   assign select_status     = low_page && request_address[5:2] == 4'h4;
   assign select_skew       = low_page && request_address[5:2] == 4'h5;
+  assign select_fill_max   = low_page && request_address[5:2] == 4'h6;
 
   always_comb begin
     select_counter = '0;
@@ -110,7 +113,7 @@
   end
 
   assign mapped = select_ctrl | select_lock_cfg | select_marker_cfg | select_inject
-                | select_status | select_skew | (|select_counter);
+                | select_status | select_skew | select_fill_max | (|select_counter);
 
   // write strobes
   logic                write;
@@ -119,6 +122,7 @@
   logic                write_marker_cfg;
   logic                write_inject;
   logic [COUNTERS-1:0] counter_clear;
+  logic                fill_clear;
 
   assign write            = request_edge & request_write;
   assign write_ctrl       = write & select_ctrl;
@@ -126,6 +130,7 @@
   assign write_marker_cfg = write & select_marker_cfg;
   assign write_inject     = write & select_inject;
   assign counter_clear    = {COUNTERS{write & (|request_strobe)}} & select_counter;
+  assign fill_clear       = write & (|request_strobe) & select_fill_max;
 
   // configuration
   logic [1:0] inject_lane;
@@ -251,6 +256,41 @@
     assign counter_value[counter] = count;
   end
 
+  // fill high-water marks
+  // a clear loads the count of its own cycle, or 0 on an idle lane, so that
+  // the high-water mark since the clear includes the fill at the clear
+  logic [2:0][9:0] fill_max;
+
+  for (genvar lane = 0; lane < 3; lane++) begin : g_fill
+    logic       fill_higher;
+    logic       fill_enable;
+    logic       gated_clk;
+    logic [9:0] count;
+    logic [9:0] field;
+
+    assign count       = held_count[10*lane +: 10];
+    assign fill_higher = count > fill_max[lane];
+    assign fill_enable = fill_clear | (lane_active[lane] & fill_higher);
+
+    clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (fill_enable),
+      .rst_n     (rst_n),
+      .scan_en   (scan_en),
+      .gated_clk (gated_clk)
+    );
+
+    always_ff @(posedge gated_clk) begin
+      if (!rst_n) begin
+        field <= 10'd0;
+      end else begin
+        field <= count & {10{lane_active[lane]}};
+      end
+    end
+
+    assign fill_max[lane] = field;
+  end
+
   // read data
   logic [29:0] read_value;
 
@@ -263,6 +303,7 @@
     read_value |= {30{select_inject}} & {21'd0, inject_armed, 6'd0, inject_lane};
     read_value |= {30{select_status}} & {25'd0, st_aligned, 1'b0, st_lane_lock};
     read_value |= {30{select_skew}} & skew;
+    read_value |= {30{select_fill_max}} & fill_max;
     for (int counter = 0; counter < COUNTERS; counter++) begin
       read_value |= {30{select_counter[counter]}} & {14'd0, counter_value[counter]};
     end
--- a/rtl/lane_aggregator.sv
+++ b/rtl/lane_aggregator.sv
@@ -269,6 +269,7 @@
     .lane_locked        (lane_locked),
     .aligned            (aligned),
     .skew               (skew),
+    .held_count         (held_count),
     .bad_header_event   (bad_header_event),
     .lock_loss_event    (lock_loss_event),
     .write_marker_fault (write_marker_fault),
