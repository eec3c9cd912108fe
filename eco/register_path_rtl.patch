diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index b2bf85f..2ec411a 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -14,6 +14,7 @@ module control_registers (
   output logic        acknowledge,
   output logic [31:0] response_rdata,
   output logic        response_error,
+  input  logic        reset_flag_n,
 
   output logic        cfg_enable,
   output logic        cfg_three_lanes,
@@ -48,7 +49,10 @@ module control_registers (
 
   // request synchronizer and edge
   logic       request_sync;
+  logic       reset_flag_sync_n;
   logic [1:0] request_settle;
+  logic       reset_flag_seen;
+  logic       request_ready;
   logic       request_seen;
   logic       request_edge;
 
@@ -59,20 +63,44 @@ module control_registers (
     .q     (request_sync)
   );
 
-  // the synchronizer reads low for two cycles after reset, so a request still
-  // high from before the reset would look new. the edge detector holds as if
-  // the request were high until the synchronizer has a real sample
+  // kept running through the core reset, so that a flag set during a short
+  // reset is still seen after it
+  synchronizer u_reset_flag_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (reset_flag_n),
+    .q     (reset_flag_sync_n)
+  );
+
+  // the slice sees the core-reset flag only some apb_pclk cycles after this
+  // reset, and ends with an error any request that it raised before then. so
+  // no request is taken until the flag has been seen set and then clear
+  // again, and a request that was already high at reset is not new
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_flag_seen <= 1'b0;
+      request_ready   <= 1'b0;
+    end else begin
+      reset_flag_seen <= reset_flag_seen | ~reset_flag_sync_n;
+      request_ready   <= request_ready | (reset_flag_seen & reset_flag_sync_n);
+    end
+  end
+
+  // the request synchronizer reads low for two cycles after reset, so the
+  // edge detector holds as if the request were high until it has a real
+  // sample. a request that was high then is not new, and one that rises
+  // again before the core is ready is taken once it is
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       request_settle <= 2'b00;
       request_seen   <= 1'b1;
     end else begin
       request_settle <= {request_settle[0], 1'b1};
-      request_seen   <= request_sync | ~request_settle[1];
+      request_seen   <= ~request_settle[1] | (request_sync & (request_seen | request_ready));
     end
   end
 
-  assign request_edge = request_sync & ~request_seen;
+  assign request_edge = request_ready & request_sync & ~request_seen;
 
   // address decode
   logic                select_ctrl;
diff --git a/rtl/deskew_fifo.sv b/rtl/deskew_fifo.sv
index fe8a2ff..61b5276 100644
--- a/rtl/deskew_fifo.sv
+++ b/rtl/deskew_fifo.sv
@@ -120,14 +120,16 @@ module deskew_fifo #(
     if (!rst_n) begin
       marker_fault_event <= 1'b0;
       overflow_event     <= 1'b0;
-      inject_done        <= 1'b0;
     end else begin
       marker_fault_event <= block_arrives & block_is_marker & ~marker_own_lane;
       overflow_event     <= block_arrives & ~block_is_marker & fifo_full;
-      inject_done        <= block_accept & inject_arm;
     end
   end
 
+  // ARM clears in the cycle in which the armed block is accepted, so that a
+  // write to INJECT in that same cycle stands
+  assign inject_done = block_accept & inject_arm;
+
   // write register
   clock_gate u_write_gate (
     .clk       (clk),
diff --git a/rtl/lane_aggregator.sv b/rtl/lane_aggregator.sv
index 3fdaf5b..df4cb5f 100644
--- a/rtl/lane_aggregator.sv
+++ b/rtl/lane_aggregator.sv
@@ -255,6 +255,7 @@ module lane_aggregator #(
     .acknowledge        (acknowledge),
     .response_rdata     (response_rdata),
     .response_error     (response_error),
+    .reset_flag_n       (core_flag_n),
     .cfg_enable         (cfg_enable),
     .cfg_three_lanes    (cfg_three_lanes),
     .cfg_lock_good      (cfg_lock_good),
diff --git a/rtl/register_slice.sv b/rtl/register_slice.sv
index 826eb36..c352f10 100644
--- a/rtl/register_slice.sv
+++ b/rtl/register_slice.sv
@@ -27,11 +27,13 @@ module register_slice (
   input  logic        response_error
 );
 
-  logic acknowledge_sync;
-  logic transfer;
-  logic launch;
-  logic fail;
-  logic complete;
+  logic       acknowledge_sync;
+  logic [1:0] core_clear;
+  logic       core_ready;
+  logic       transfer;
+  logic       launch;
+  logic       fail;
+  logic       complete;
 
   synchronizer u_acknowledge_sync (
     .clk   (apb_pclk),
@@ -40,10 +42,24 @@ module register_slice (
     .q     (acknowledge_sync)
   );
 
+  // a second core reset that arrives while the flag's release is on its way
+  // through the plain stages can make the flag read clear for one or two
+  // edges. so no request is raised until it has read clear at three edges
+  // in a row, and a transfer waits until then
+  always_ff @(posedge apb_pclk) begin
+    if (core_in_reset) begin
+      core_clear <= 2'b00;
+    end else begin
+      core_clear <= {core_clear[0], 1'b1};
+    end
+  end
+
+  assign core_ready = core_clear[1] & ~core_in_reset;
+
   // a new request waits for the acknowledge of the last one to fall
   assign transfer = apb_psel & ~(apb_penable & apb_pready);
   assign fail     = transfer & core_in_reset;
-  assign launch   = transfer & ~request & ~acknowledge_sync & ~core_in_reset;
+  assign launch   = transfer & ~request & ~acknowledge_sync & core_ready;
   assign complete = request & acknowledge_sync & ~core_in_reset;
 
   always_ff @(posedge apb_pclk) begin
