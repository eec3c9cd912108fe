--- a/tb/lane_aggregator_tb.sv
+++ b/tb/lane_aggregator_tb.sv
@@ -124,6 +124,7 @@
   logic [29:0]  model_held [2];
   logic [4:0]   model_fill_case [2];
   logic [4:0]   model_lost_case [2];
+  logic         model_inject_case [2];
 
   for (genvar m = 0; m < 2; m++) begin : g_model
     lane_aggregator_model #(
@@ -169,7 +170,8 @@
       .obs_protocol     (model_protocol[m]),
       .obs_held         (model_held[m]),
       .obs_fill_case    (model_fill_case[m]),
-      .obs_lost_case    (model_lost_case[m])
+      .obs_lost_case    (model_lost_case[m]),
+      .obs_inject_case  (model_inject_case[m])
     );
   end
 
@@ -846,6 +848,9 @@
   // LOCK_LOST cases that the model reached, by the bits of obs_lost_case
   int lost_cases [5];
 
+  // writes to INJECT in the cycle in which the armed block is loaded, from obs_inject_case
+  int inject_cases;
+
   function automatic void compare_output(input int index, input string name, input logic [395:0] expected,
                                          input logic [395:0] got);
     if (got !== expected) begin
@@ -902,6 +907,8 @@
       for (int c = 0; c < 5; c++)
         if (model_lost_case[0][c])
           lost_cases[c]++;
+      if (model_inject_case[0])
+        inject_cases++;
     end
   end
 
@@ -2726,6 +2733,272 @@
     read_all_registers();
   endtask
 
+  // register path
+  function automatic bit near_core_edge(input realtime at);
+    real since;
+    since = at - core_edge_time;
+    since -= period_ns * $floor(since / period_ns);
+    return since < 0.03 || period_ns - since < 0.03;
+  endfunction
+
+  // a write of 0 to STATUS and, back to back, a write of the register under test, whose
+  // access phase starts while the first acknowledge is still high at the slice. The core
+  // reset starts offset_ns after the edge of that access phase. Both of its edges are moved
+  // 30 ps clear of any core clock edge, where the order of the two would be a race.
+  task automatic write_pair_across_reset(input logic [11:0] address, input logic [31:0] value,
+                                         input real offset_ns, input real length_ns);
+    logic [11:0] addresses [2];
+    logic [31:0] rdata [2];
+    logic        error [2];
+    logic        expected_error [2];
+    bit          completed [2];
+    real         offset;
+    int          waited;
+    addresses = '{STATUS, address};
+    offset = offset_ns;
+    @(posedge apb_pclk);
+    #1;
+    for (int i = 0; i < 2; i++) begin
+      apb_psel    = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite  = 1'b1;
+      apb_paddr   = addresses[i];
+      apb_pwdata  = i == 0 ? 32'h0 : value;
+      apb_pstrb   = 4'hF;
+      apb_pprot   = 3'($urandom);
+      @(posedge apb_pclk);
+      if (i == 1) begin
+        while (near_core_edge($realtime + offset) || near_core_edge($realtime + offset + length_ns))
+          offset += 0.05;
+        fork
+          begin
+            #(offset);
+            core_reset_pulse(length_ns);
+          end
+        join_none
+      end
+      #1;
+      apb_penable = 1'b1;
+      completed[i] = 1'b0;
+      waited = 0;
+      while (!completed[i] && waited < 200) begin
+        @(negedge apb_pclk);
+        waited++;
+        if (apb_pready === 1'b1) begin
+          rdata[i] = apb_prdata;
+          error[i] = apb_pslverr;
+          completed[i] = 1'b1;
+        end
+      end
+      @(posedge apb_pclk);
+      #1;
+    end
+    apb_idle();
+    if (!completed[0] || !completed[1]) begin
+      fail($sformatf("write pair to 0x%03h across a core reset did not complete", address));
+      return;
+    end
+
+    waited = 0;
+    while (response_data.size() < 2 && waited < 30) begin
+      @(negedge apb_pclk);
+      waited++;
+    end
+    if (response_data.size() < 2) begin
+      fail($sformatf("model gave no response to the write pair to 0x%03h", address));
+      return;
+    end
+    for (int i = 0; i < 2; i++) begin
+      void'(response_data.pop_front());
+      expected_error[i] = response_error.pop_front();
+    end
+    if (error[0] !== 1'b0 || expected_error[0] !== 1'b0)
+      fail($sformatf("write of STATUS ahead of a core reset ended with pslverr %b, model %b",
+                     error[0], expected_error[0]));
+    if (expected_error[1] !== 1'b1)
+      fail($sformatf("model ended the write of 0x%03h after the core reset without pslverr", address));
+    if (error[1] !== 1'b1 || rdata[1] !== 32'h0)
+      fail($sformatf("write of 0x%03h %0.2f ns into a %0.2f ns core reset ended with pslverr %b and data 0x%08h",
+                     address, offset, length_ns, error[1], rdata[1]));
+  endtask
+
+  // from three aligned lanes at a period field of 1. The lanes are stopped, so that a write
+  // that wrongly takes effect shows in the read-back alone.
+  task automatic writes_across_core_reset();
+    logic [11:0] addresses [3];
+    logic [31:0] values [3];
+    logic [31:0] reset_values [3];
+    real         lengths [];
+    real         offsets [];
+    logic [31:0] value;
+    addresses    = '{MARKER_CFG, LOCK_CFG, CTRL};
+    values       = '{32'h55, 32'h0020_0810, 32'h2};
+    reset_values = '{32'd39, 32'h0040_1040, 32'h3};
+    lengths      = '{0.2, 0.35, 0.5, 2.5, 15.0};
+    offsets      = '{0.3, 1.0, 2.0};
+    phy_mode = PHY_OFF;
+    wait_cycles(20);
+
+    foreach (lengths[i])
+      foreach (offsets[j]) begin
+        int k;
+        k = (i + j) % 3;
+        write_pair_across_reset(addresses[k], values[k], offsets[j], lengths[i]);
+        // the core-reset flag clears at most 5 apb_pclk edges after the pulse
+        repeat (6) @(posedge apb_pclk);
+        for (int r = 0; r < 3; r++) begin
+          read_register(addresses[r], value);
+          if (value !== reset_values[r])
+            fail($sformatf("0x%03h reads 0x%08h after a write of 0x%03h %0.2f ns into a %0.2f ns core reset, expected 0x%08h",
+                           addresses[r], value, addresses[k], offsets[j], lengths[i], reset_values[r]));
+        end
+      end
+
+    phy_mode = PHY_LINE;
+    write_register(MARKER_CFG, 32'd1);
+    wait_aligned(4000, "lock after the write pairs");
+    wait_rows(20, 1000, "rows after the write pairs");
+    read_all_registers();
+  endtask
+
+  // INJECT written in the core cycle c in which the armed block of its lane is loaded into
+  // the write register, and at release offsets around c. The write either re-arms the same
+  // lane or, with strobe 0 alone, moves LANE to the next lane. The block takes the old
+  // value and the write stands, so a re-arm leaves ARM at 1 when the block is loaded in c
+  // or earlier. A move leaves ARM at 0, and when the block comes after c, the next lane's
+  // block is corrupted in its place. The lane is held after that one block, so that ARM is
+  // read before the next one.
+  task automatic inject_rearm_collisions();
+    int access;
+    int reached;
+    int offsets [];
+    offsets = '{-2, -1, 0, 1, 2};
+    phy_mode = PHY_PEAK;
+    wait_rows(40, 1000, "rows at the peak");
+    foreach (offsets[i])
+      for (int move = 0; move < 2; move++) begin
+        int offset;
+        int lane;
+        int next_lane;
+        logic [31:0] after;
+        offset = offsets[i];
+        lane = (2 * i + move) % 3;
+        next_lane = (lane + 1) % 3;
+        after = move ? 32'(next_lane) : offset <= 0 ? 32'h100 | lane : 32'(lane);
+        write_register(counter_address(lane, PARITY_ERROR), 32'h0);
+        write_register(counter_address(next_lane, PARITY_ERROR), 32'h0);
+        hold_steps[lane] = 0;
+        hold_lane[lane] = 1'b1;
+        wait_cycles(10);
+        write_register(INJECT, 32'h100 | lane);
+        reached = inject_cases;
+        align_transfer(access);
+        hold_step_cycle[lane] = access - 4 + offset;
+        hold_steps[lane] = 1;
+        if (move)
+          write_register(INJECT, 32'h100 | next_lane, 4'b0001);
+        else
+          write_register(INJECT, 32'h100 | lane);
+        // the armed block waits behind the lane's own backlog, which is taken first
+        for (int waited = 0; held_count(lane) > 0 && waited < 2000; waited++)
+          @(negedge core_clk);
+        wait_cycles(5);
+        if ((inject_cases != reached) != (offset == 0))
+          fail($sformatf("lane %0d block released %0d cycles from the INJECT %s %s the write's cycle",
+                         lane, offset, move ? "LANE write" : "re-arm", offset == 0 ? "missed" : "met"));
+        expect_register(counter_address(lane, PARITY_ERROR), move && offset > 0 ? 32'd0 : 32'd1);
+        expect_register(INJECT, after);
+        hold_lane[lane] = 1'b0;
+        wait_rows(20, 1000, "rows after the armed block");
+        expect_register(counter_address(lane, PARITY_ERROR), !move && offset <= 0 ? 32'd2
+                                                            : move && offset > 0 ? 32'd0 : 32'd1);
+        expect_register(counter_address(next_lane, PARITY_ERROR), move && offset > 0 ? 32'd1 : 32'd0);
+        expect_register(INJECT, move ? 32'(next_lane) : 32'(lane));
+      end
+    phy_mode = PHY_LINE;
+    wait_rows(20, 1000, "rows at the line rate");
+    read_all_registers();
+  endtask
+
+  // an apb_pclk edge from which the pulse edges at 1.0 and second_ns stay 30 ps clear of
+  // core clock edges, and the core clock edges stay 30 ps clear of the next eleven apb
+  // edges, over which the two resets pass through the flag
+  task automatic quiet_apb_edge(input real second_ns);
+    bit quiet;
+    do begin
+      @(posedge apb_pclk);
+      quiet = !(near_core_edge($realtime + 1.0) || near_core_edge($realtime + 1.3)
+                || near_core_edge($realtime + second_ns) || near_core_edge($realtime + second_ns + 0.3));
+      for (int k = 0; k <= 10; k++)
+        if (near_core_edge($realtime + 10.0 * k))
+          quiet = 1'b0;
+    end while (!quiet);
+  endtask
+
+  // 300 ps core resets at 1.0 ns and at each second start after an apb_pclk edge, and a
+  // write whose setup phase starts 1 ns after the 40 ns edge. From 30 ns on, the second
+  // reset clears the flag's first stages once the first release has reached the third, and
+  // the flag reads clear at the 50 ns edge (and the 60 ns edge for 38.5 ns) before it is set
+  // again. A write that ends with pslverr must leave every register at its reset value.
+  task automatic writes_between_core_resets();
+    logic [11:0] addresses [3];
+    logic [31:0] values [3];
+    logic [31:0] reset_values [3];
+    real         seconds [];
+    logic [31:0] rdata;
+    logic        error;
+    bit          completed;
+    logic [31:0] value;
+    addresses    = '{CTRL, LOCK_CFG, MARKER_CFG};
+    values       = '{32'h2, 32'h0020_0810, 32'h55};
+    reset_values = '{32'h3, 32'h0040_1040, 32'd39};
+    seconds      = '{27.0, 28.5, 30.0, 31.0, 32.0, 33.5, 35.0, 36.0, 38.5};
+    phy_mode = PHY_OFF;
+    wait_cycles(20);
+
+    foreach (seconds[i]) begin
+      int k;
+      k = i % 3;
+      quiet_apb_edge(seconds[i]);
+      fork
+        begin
+          #1.0;
+          core_reset_pulse(0.3);
+          #(seconds[i] - 1.3);
+          core_reset_pulse(0.3);
+        end
+        begin
+          repeat (3) @(posedge apb_pclk);
+          apb_transfer(1'b1, addresses[k], values[k], 4'hF, 1'b0, rdata, error, completed);
+        end
+      join
+      if (!completed) begin
+        fail($sformatf("write of 0x%03h between core resets %0.1f ns apart did not complete",
+                       addresses[k], seconds[i] - 1.0));
+        continue;
+      end
+      // the flag clears at the 80 ns edge at the latest
+      repeat (4) @(posedge apb_pclk);
+      for (int r = 0; r < 3; r++) begin
+        logic [31:0] expected;
+        expected = r == k && !error ? values[r] : reset_values[r];
+        read_register(addresses[r], value);
+        if (value !== expected)
+          fail($sformatf("0x%03h reads 0x%08h after a write of 0x%03h that ended with pslverr %b between core resets at 1.0 and %0.1f ns, expected 0x%08h",
+                         addresses[r], value, addresses[k], error, seconds[i], expected));
+      end
+      expect_register(INJECT, 32'h0);
+      if (!error)
+        write_register(addresses[k], reset_values[k]);
+    end
+
+    phy_mode = PHY_LINE;
+    write_register(MARKER_CFG, 32'd1);
+    wait_aligned(4000, "lock after the close core resets");
+    wait_rows(20, 1000, "rows after the close core resets");
+    read_all_registers();
+  endtask
+
   // end of a run
   function automatic void finish_run();
     int compared;
@@ -2769,7 +3042,8 @@
   initial begin
     int limit_us;
     errors = 0;
-    max_errors = 20;
+    if (!$value$plusargs("max_errors=%d", max_errors))
+      max_errors = 20;
     finished = 1'b0;
     checking = 1'b0;
     drain_open = 1'b0;
@@ -2792,6 +3066,7 @@
       fill_cases[c] = 0;
       lost_cases[c] = 0;
     end
+    inject_cases = 0;
     for (int c = 0; c < 4; c++)
       row_shapes[c] = 0;
     scan_en   = 1'b0;
@@ -2844,6 +3119,8 @@
         run_core_reset();
         fill_max_core_reset();
         lock_lost_core_reset();
+        writes_across_core_reset();
+        writes_between_core_resets();
       end
       "apb_reset": begin
         run_apb_reset();
@@ -2854,6 +3131,7 @@
       "registers_parity": begin
         run_registers_parity();
         fill_max_known_skew();
+        inject_rearm_collisions();
       end
       "counter_saturation": run_counter_saturation();
       default:              fail($sformatf("unknown test %s", test_name));
--- a/model/lane_aggregator_model.sv
+++ b/model/lane_aggregator_model.sv
@@ -48,7 +48,8 @@
   output logic [4:0]   obs_protocol,
   output logic [29:0]  obs_held,
   output logic [4:0]   obs_fill_case,
-  output logic [4:0]   obs_lost_case
+  output logic [4:0]   obs_lost_case,
+  output logic         obs_inject_case
 );
 
   localparam logic [63:0] MARKER_PATTERN = 64'hA6C3_5E91_0F7B_24D8;
@@ -139,8 +140,21 @@
   logic         response_error;
   logic         ack_sync1, ack_sync2;
   logic         accepted;
+  logic [1:0]   flag_clear_edges;
+  logic         slice_ready;
   slice_state_t slice_state;
 
+  // the flag can read clear for one or two edges between two close core resets, so a
+  // request waits until it has read clear at three edges in a row, this one included
+  assign slice_ready = !core_in_reset && flag_clear_edges >= 2'd2;
+
+  // kept out of the APB reset, like the flag that it counts
+  always_ff @(posedge apb_pclk)
+    if (core_in_reset)
+      flag_clear_edges <= 2'd0;
+    else if (flag_clear_edges != 2'd3)
+      flag_clear_edges <= flag_clear_edges + 2'd1;
+
   always_ff @(posedge apb_pclk) begin
     if (!apb_rst_sync_n) begin
       request     <= 1'b0;
@@ -172,7 +186,7 @@
               request_address <= apb_paddr;
               request_wdata   <= apb_pwdata;
               request_strobe  <= apb_pwrite ? apb_pstrb : 4'b0;
-              if (ack_sync2) begin
+              if (ack_sync2 || !slice_ready) begin
                 slice_state <= SLICE_WAIT;
               end else begin
                 request     <= 1'b1;
@@ -186,7 +200,7 @@
             apb_pslverr <= 1'b1;
             apb_prdata  <= 32'b0;
             slice_state <= SLICE_IDLE;
-          end else if (!ack_sync2) begin
+          end else if (!ack_sync2 && slice_ready) begin
             request     <= 1'b1;
             slice_state <= SLICE_BUSY;
           end
@@ -222,6 +236,7 @@
   logic [15:0] lane_counter [3][5];
   logic [9:0]  fill_max [3];
   logic [2:0]  lock_lost;
+  logic        inject_case;
   logic        realign_request;
   logic        lane2_restart;
   logic [2:0]  status_lock;
@@ -426,6 +441,7 @@
     protocol_case   = '0;
     fill_case       = '0;
     lost_case       = '0;
+    inject_case     = 1'b0;
     take_valid      = 1'b0;
     take_size       = 0;
     carry_size      = 0;
@@ -503,7 +519,6 @@
     logic         wrong_lane_now [3];
     logic         read_fault_now [3];
     logic         parity_now [3];
-    logic         inject_done_now [3];
     logic         locked_now [3];
     logic         realign_now;
     logic         aligned_now;
@@ -528,6 +543,7 @@
     protocol_case = '0;
     fill_case     = '0;
     lost_case     = '0;
+    inject_case   = 1'b0;
     if (flush && popped)
       protocol_case[2] = 1'b1;
     if (flush && stage3_valid[2])
@@ -545,7 +561,6 @@
       wrong_lane_now[l]  = wrong_lane_event[l];
       read_fault_now[l]  = read_fault_event[l];
       parity_now[l]      = parity_event[l];
-      inject_done_now[l] = inject_done_event[l];
       locked_now[l]      = locked[l];
       out_valid[l]       = stage3_valid[l];
       out_block[l]       = stage3_block[l];
@@ -560,8 +575,11 @@
     realign_now = realign_event;
     aligned_now = aligned;
 
-    // register access
-    access       = req_sync2 && !req_seen;
+    // register access. A request that the slice raises after a core reset but before it
+    // sees the core-reset flag ends with pslverr, so the core leaves it alone while any
+    // stage of the flag is still low.
+    access       = req_sync2 && !req_seen
+                   && (scan_mode || (flag_sync1 && flag_sync2 && flag_sync3 && flag_sync4));
     write_access = access && request_write;
     register_read(request_address, read_value, read_error);
     for (int l = 0; l < 3; l++)
@@ -971,9 +989,13 @@
     next_realign_request = 1'b0;
     next_lane2_restart   = 1'b0;
     next_three_lanes     = cfg_three_lanes;
+    // the armed block clears ARM at the edge that loads it, and a write in that cycle wins
     for (int l = 0; l < 3; l++)
-      if (inject_done_now[l])
+      if (inject_done_event[l]) begin
         inject_armed = 1'b0;
+        if (write_access && request_address == 12'h00C)
+          inject_case = 1'b1;
+      end
     if (write_access && !read_error)
       case (request_address)
         12'h000: begin
@@ -1043,6 +1065,7 @@
     obs_protocol     <= protocol_case;
     obs_fill_case    <= fill_case;
     obs_lost_case    <= lost_case;
+    obs_inject_case  <= inject_case;
     for (int l = 0; l < 3; l++) begin
       obs_held[10*l +: 10] <= 10'(held(l));
       obs_window_count[7*l +: 7] <= window_headers[l];
