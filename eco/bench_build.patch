--- a/tb/lane_aggregator_tb.sv
+++ b/tb/lane_aggregator_tb.sv
@@ -36,6 +36,7 @@
   int    seed;
   int    errors;
   int    max_errors;
+  bit    error_limit_armed = 1'b0;
   int    cycle;
   bit    checking;
   bit    finished;
@@ -181,12 +182,11 @@
     $display("ERROR run %s cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
   endfunction
 
-  // kept apart from report_error, which finish_run uses, because the
-  // simulator's split code generation fails on the two calling each other
+  // a run stops at max_errors in a process of its own, because the simulator
+  // copies a function into each caller, and a copy of finish_run in each of
+  // several thousand fail calls makes the bench too slow to compile
   function automatic void fail(input string message);
     report_error(message);
-    if (errors >= max_errors && !finished)
-      finish_run();
   endfunction
 
   function automatic void note(input string message);
@@ -595,9 +595,9 @@
   endtask
 
   // lenient: the transfer overlaps a reset, where the outcome depends on which side sees what first
-  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
-                              input logic [3:0] strobe, input bit lenient,
-                              output logic [31:0] rdata, output logic error, output bit completed);
+  task automatic apb_drive(input bit write, input logic [11:0] address, input logic [31:0] wdata,
+                           input logic [3:0] strobe, input logic [2:0] protection, input bit lenient,
+                           output logic [31:0] rdata, output logic error, output bit completed);
     int waited;
     completed = 1'b0;
     rdata = '0;
@@ -612,7 +612,7 @@
     apb_paddr   = address;
     apb_pwdata  = wdata;
     apb_pstrb   = write ? strobe : 4'b0;
-    apb_pprot   = 3'($urandom);
+    apb_pprot   = protection;
     @(posedge apb_pclk);
     #1;
     apb_penable = 1'b1;
@@ -672,6 +672,39 @@
     end
   endtask
 
+  // one process drives every transfer, and a caller waits for it, because
+  // the simulator copies a task into each caller, and several hundred copies
+  // of the transfer make the bench too slow to compile. The caller draws
+  // apb_pprot, so that every random value still comes from the caller's
+  // process and in the caller's order.
+  bit          transfer_write;
+  logic [11:0] transfer_address;
+  logic [31:0] transfer_wdata;
+  logic [3:0]  transfer_strobe;
+  logic [2:0]  transfer_protection;
+  bit          transfer_lenient;
+  logic [31:0] transfer_rdata;
+  logic        transfer_error;
+  bit          transfer_completed;
+  int          transfers_requested = 0;
+  int          transfers_done = 0;
+
+  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
+                              input logic [3:0] strobe, input bit lenient,
+                              output logic [31:0] rdata, output logic error, output bit completed);
+    transfer_write = write;
+    transfer_address = address;
+    transfer_wdata = wdata;
+    transfer_strobe = strobe;
+    transfer_protection = 3'($urandom);
+    transfer_lenient = lenient;
+    transfers_requested++;
+    wait (transfers_done == transfers_requested);
+    rdata = transfer_rdata;
+    error = transfer_error;
+    completed = transfer_completed;
+  endtask
+
   task automatic write_register(input logic [11:0] address, input logic [31:0] value,
                                 input logic [3:0] strobe = 4'hF);
     logic [31:0] rdata;
@@ -3044,6 +3077,7 @@
     errors = 0;
     if (!$value$plusargs("max_errors=%d", max_errors))
       max_errors = 20;
+    error_limit_armed = 1'b1;
     finished = 1'b0;
     checking = 1'b0;
     drain_open = 1'b0;
@@ -3139,4 +3173,20 @@
     finish_run();
   end
 
+  // error limit and transfers, in processes declared after the main one, so
+  // that its random sequence does not depend on them
+  initial begin
+    wait (error_limit_armed && errors >= max_errors);
+    if (!finished)
+      finish_run();
+  end
+
+  initial
+    forever begin
+      wait (transfers_requested != transfers_done);
+      apb_drive(transfer_write, transfer_address, transfer_wdata, transfer_strobe, transfer_protection,
+                transfer_lenient, transfer_rdata, transfer_error, transfer_completed);
+      transfers_done++;
+    end
+
 endmodule
