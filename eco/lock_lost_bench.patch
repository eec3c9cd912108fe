--- a/tb/lane_aggregator_tb.sv
+++ b/tb/lane_aggregator_tb.sv
@@ -26,6 +26,9 @@
   // a lane holds at most its 512 FIFO entries and the 8 of its head queue
   localparam int          HELD_LIMIT     = 520;
 
+  // LOCK_CFG with BAD = 1, so that one bad header drops lock
+  localparam logic [31:0] ONE_BAD_DROPS  = 32'h0040_0140;
+
   typedef enum int {PHY_OFF, PHY_LINE, PHY_PEAK} phy_mode_t;
 
   string test_name;
@@ -120,6 +123,7 @@
   logic [4:0]   model_protocol [2];
   logic [29:0]  model_held [2];
   logic [4:0]   model_fill_case [2];
+  logic [4:0]   model_lost_case [2];
 
   for (genvar m = 0; m < 2; m++) begin : g_model
     lane_aggregator_model #(
@@ -164,7 +168,8 @@
       .obs_wrong_marker (model_wrong_marker[m]),
       .obs_protocol     (model_protocol[m]),
       .obs_held         (model_held[m]),
-      .obs_fill_case    (model_fill_case[m])
+      .obs_fill_case    (model_fill_case[m]),
+      .obs_lost_case    (model_lost_case[m])
     );
   end
 
@@ -253,6 +258,9 @@
   bit           hold_lane [3];
   int           hold_steps [3];
   int           hold_step_cycle [3];
+  bit           stop_armed [3];
+  longint       stop_end [3];
+  int           stop_cycle [3];
 
   // transmitted stream, by tag
   logic [131:0] sent_block [int unsigned];
@@ -382,6 +390,10 @@
         sent_period[tx_tag] = tx_period;
         sent_stream[tx_tag] = stream;
         push_block(lane, {payload, header}, 1'b0, tx_period);
+        if (stop_armed[lane] && header != HEADER_DATA) begin
+          stop_armed[lane] = 1'b0;
+          stop_end[lane]   = lane_bits_pushed[lane];
+        end
         // a marker right before the real one would only be overwritten by it
         if (extra_marker[lane] && tx_row < tx_period_rows - 1) begin
           extra_marker[lane] = 1'b0;
@@ -442,6 +454,14 @@
     return 1'b1;
   endfunction
 
+  // a stopped lane waits before the word that ends the block at bit stop_end, and sends
+  // it from the negedge of cycle stop_cycle on
+  function automatic bit stop_passes(input int lane);
+    if (lane_bits_sent[lane] < stop_end[lane] && stop_end[lane] <= lane_bits_sent[lane] + 64)
+      return cycle >= stop_cycle[lane];
+    return 1'b1;
+  endfunction
+
   logic [63:0] tx_word [3];
   logic [2:0]  tx_valid;
 
@@ -465,7 +485,7 @@
           lane_buffer[l] = lane_buffer[l] | (264'(next_block) << lane_buffer_bits[l]);
           lane_buffer_bits[l] += 132;
         end
-        if (lane_buffer_bits[l] < 64 || !hold_passes(l)) begin
+        if (lane_buffer_bits[l] < 64 || !hold_passes(l) || !stop_passes(l)) begin
           valid = 1'b0;
         end else begin
           tx_word[l] = lane_buffer[l][63:0];
@@ -510,6 +530,9 @@
       hold_lane[l]            = 1'b0;
       hold_steps[l]           = 0;
       hold_step_cycle[l]      = 0;
+      stop_armed[l]           = 1'b0;
+      stop_end[l]             = -1;
+      stop_cycle[l]           = 0;
     end
     lane_offset[1] = lane_offset[0];
     line_phase[1]  = line_phase[0];
@@ -820,6 +843,9 @@
   // FILL_MAX cases that the model reached, by the bits of obs_fill_case
   int fill_cases [5];
 
+  // LOCK_LOST cases that the model reached, by the bits of obs_lost_case
+  int lost_cases [5];
+
   function automatic void compare_output(input int index, input string name, input logic [395:0] expected,
                                          input logic [395:0] got);
     if (got !== expected) begin
@@ -873,6 +899,9 @@
       for (int c = 0; c < 5; c++)
         if (model_fill_case[0][c])
           fill_cases[c]++;
+      for (int c = 0; c < 5; c++)
+        if (model_lost_case[0][c])
+          lost_cases[c]++;
     end
   end
 
@@ -2223,6 +2252,480 @@
     read_all_registers();
   endtask
 
+  // LOCK_LOST
+  task automatic expect_lost(input logic [2:0] expected, input string what);
+    logic [31:0] value;
+    read_register(STATUS, value);
+    if (value[10:8] !== expected)
+      fail($sformatf("LOCK_LOST reads %b, expected %b (%s)", value[10:8], expected, what));
+  endtask
+
+  task automatic write_status(input logic [31:0] value, input logic [3:0] strobe = 4'b0010);
+    logic [31:0] rdata;
+    logic        error;
+    bit          completed;
+    apb_transfer(1'b1, STATUS, value, strobe, 1'b0, rdata, error, completed);
+    if (!completed || error !== 1'b0)
+      fail($sformatf("write of 0x%08h to STATUS with strobes %b ended with pslverr %b", value, strobe, error));
+  endtask
+
+  task automatic expect_lock_losses(input int lane, input int count);
+    expect_register(counter_address(lane, LOCK_LOSS), 32'(count));
+  endtask
+
+  // one lock loss and the realignment after it
+  task automatic lose_lock(input int lane, input int bad_headers, input string what);
+    bad_headers_in_window(lane, bad_headers);
+    wait_unaligned(1000, what);
+    wait_aligned(4000, what);
+    wait_rows(10, 1000, what);
+  endtask
+
+  // the lane's next data block gets a bad header, and the lane stops before the word that
+  // ends it
+  task automatic stop_at_bad_block(input int lane, input string what);
+    int waited;
+    stop_cycle[lane] = 32'h7FFF_FFFF;
+    stop_end[lane] = -1;
+    stop_armed[lane] = 1'b1;
+    bad_headers_left[lane] = 1;
+    waited = 0;
+    while (!(stop_end[lane] >= 0 && lane_bits_sent[lane] + 64 >= stop_end[lane]) && waited < 2000) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (waited >= 2000)
+      fail($sformatf("lane %0d did not stop at its bad block (%s)", lane, what));
+  endtask
+
+  task automatic end_stop(input int lane);
+    stop_armed[lane] = 1'b0;
+    stop_end[lane] = -1;
+    stop_cycle[lane] = 0;
+  endtask
+
+  // from the end of the threshold steps, where every lane has lost lock and LOCK_CFG has
+  // BAD = 1 and GOOD = 128
+  task automatic lock_lost_lanes();
+    logic [31:0] value;
+    expect_lost(3'b111, "after the threshold steps");
+    write_status(32'h0000_0700);
+    expect_lost(3'b000, "after a clear of the threshold steps' losses");
+    write_register(LOCK_CFG, 32'h0040_1040);
+    for (int l = 0; l < 3; l++) begin
+      write_register(counter_address(l, BAD_HEADER), 32'h0);
+      write_register(counter_address(l, LOCK_LOSS), 32'h0);
+    end
+
+    // 15 bad headers a lane, one below the reset BAD, count without a lock loss
+    for (int l = 0; l < 3; l++)
+      bad_headers_in_window(l, 15);
+    while (bad_headers_left[0] + bad_headers_left[1] + bad_headers_left[2] > 0)
+      wait_cycles(1);
+    wait_cycles(100);
+    if (st_aligned !== 1'b1)
+      fail("15 bad headers in a window dropped alignment");
+    for (int l = 0; l < 3; l++) begin
+      expect_register(counter_address(l, BAD_HEADER), 32'd15);
+      expect_lock_losses(l, 0);
+    end
+    expect_lost(3'b000, "after 15 bad headers on each lane");
+
+    // 16 bad headers in a window on each lane in turn, at the reset thresholds. The bit is
+    // set while the lane hunts and stays set through relock, realignment and rows.
+    for (int l = 0; l < 3; l++) begin
+      bad_headers_in_window(l, 16);
+      wait_unaligned(1000, "16 bad headers");
+      wait_cycles(20);
+      read_register(STATUS, value);
+      if (value[10:8] !== 3'(1 << l))
+        fail($sformatf("LOCK_LOST reads %b after a lock loss on lane %0d", value[10:8], l));
+      wait_aligned(4000, "relock after 16 bad headers");
+      wait_rows(20, 1000, "rows after relock");
+      expect_lost(3'(1 << l), "after relock");
+      for (int k = 0; k < 3; k++)
+        expect_lock_losses(k, k == l ? 1 : 0);
+
+      // clears of the LOCK_LOSS counter and a realignment leave the bit
+      write_register(counter_address(l, LOCK_LOSS), 32'h0);
+      write_register(CTRL, 32'h103);
+      wait_aligned(1500, "after a realignment request");
+      wait_rows(10, 1000, "rows after a realignment request");
+      expect_lost(3'(1 << l), "after a counter clear and a realignment");
+      write_status(32'h0000_0700);
+      expect_lost(3'b000, "after a clear");
+    end
+
+    // lanes 0 and 2 drop lock one after the other, before the realignment after the first
+    bad_headers_in_window(0, 16);
+    bad_headers_in_window(2, 16);
+    wait_cycles(400);
+    wait_aligned(4000, "relock of lanes 0 and 2");
+    wait_rows(20, 1000, "rows after lanes 0 and 2 relocked");
+    expect_lost(3'b101, "after lock losses on lanes 0 and 2");
+
+    // a slip of three bits on lane 1 with the rows held
+    write_register(CTRL, 32'h2);
+    slip_lane(1, 3);
+    wait_unaligned(800, "slip of three bits on lane 1");
+    wait_aligned(4000, "relock after a slip");
+    write_register(CTRL, 32'h3);
+    wait_rows(20, 1000, "rows after a slip");
+    expect_lost(3'b111, "after a slip on lane 1");
+    read_all_registers();
+  endtask
+
+  // from three aligned lanes at a period field of 1
+  task automatic lock_lost_clears();
+    expect_lost(3'b000, "after the marker faults");
+    write_register(LOCK_CFG, ONE_BAD_DROPS);
+    for (int l = 0; l < 3; l++)
+      lose_lock(l, 1, "one bad header");
+    expect_lost(3'b111, "after a lock loss on each lane");
+
+    // writes that clear nothing: zeros, strobe 1 clear, and every other byte
+    write_status(32'h0000_0000, 4'b1111);
+    expect_register(STATUS, 32'h0000_0717);
+    write_status(32'hFFFF_FFFF, 4'b1101);
+    expect_register(STATUS, 32'h0000_0717);
+    write_status(32'h0000_00E8, 4'b0001);
+    expect_register(STATUS, 32'h0000_0717);
+    write_status(32'hFFFF_F8FF, 4'b0010);
+    expect_register(STATUS, 32'h0000_0717);
+    write_status(32'h0000_0700, 4'b0000);
+    expect_register(STATUS, 32'h0000_0717);
+
+    // clears of one bit, with bits 2:0 and 4 written against their values
+    write_status(32'h0000_0200, 4'b0011);
+    expect_register(STATUS, 32'h0000_0517);
+    write_status(32'h0000_01E8, 4'b1111);
+    expect_register(STATUS, 32'h0000_0417);
+    write_status(32'h0000_0500, 4'b0010);
+    expect_register(STATUS, 32'h0000_0017);
+
+    // writes to other registers leave the bits
+    lose_lock(1, 1, "one bad header on lane 1");
+    write_register(MARKER_CFG, 32'd1);
+    write_register(INJECT, 32'h0);
+    write_register(REALIGN_COUNT, 32'h0);
+    write_register(FILL_MAX, 32'h0);
+    write_register(counter_address(1, LOCK_LOSS), 32'h0);
+    expect_register(STATUS, 32'h0000_0217);
+
+    // one write of all ones clears them together
+    lose_lock(0, 1, "one bad header on lane 0");
+    expect_lost(3'b011, "before a write of all ones");
+    write_status(32'hFFFF_FFFF, 4'b1111);
+    expect_register(STATUS, 32'h0000_0017);
+    wait_rows(20, 1000, "rows after the clears");
+    read_all_registers();
+  endtask
+
+  // Lock losses timed against STATUS accesses, at the PHY peak so that a released word goes
+  // in the cycle it is released. A word sent at the negedge of cycle n completes its block
+  // in cycle n + 2, which drops lock, and LOCK_LOSS counts in cycle n + 3. Cycles are
+  // numbered as align_transfer numbers the access, so the set meets the access when the
+  // stopped lane is released at access - 3.
+  task automatic lock_lost_collisions();
+    logic [31:0] value;
+    int          access;
+    int          reached;
+    int          reached_other;
+    write_register(LOCK_CFG, ONE_BAD_DROPS);
+    phy_mode = PHY_PEAK;
+    wait_rows(40, 1000, "rows at the peak");
+    lose_lock(0, 1, "lane 0 before the collisions");
+    expect_lost(3'b001, "after a lock loss on lane 0");
+
+    // a clear of lane 0's bit in the cycle in which lane 1's bit is set
+    stop_at_bad_block(1, "clear of another lane's bit");
+    reached = lost_cases[1];
+    align_transfer(access);
+    stop_cycle[1] = access - 3;
+    write_status(32'h0000_0100);
+    end_stop(1);
+    if (lost_cases[1] == reached)
+      fail("the clear of lane 0's bit missed the set of lane 1's");
+    wait_unaligned(1000, "lock loss on lane 1");
+    wait_aligned(4000, "relock of lane 1");
+    wait_rows(10, 1000, "rows after lane 1 relocked");
+    expect_lost(3'b010, "after a clear of lane 0 with a set of lane 1");
+
+    // a set and a clear of lane 2's bit in one cycle
+    stop_at_bad_block(2, "set and clear of one bit");
+    reached = lost_cases[0];
+    align_transfer(access);
+    stop_cycle[2] = access - 3;
+    write_status(32'h0000_0400);
+    end_stop(2);
+    if (lost_cases[0] == reached)
+      fail("the clear of lane 2's bit missed its set");
+    wait_unaligned(1000, "lock loss on lane 2");
+    wait_aligned(4000, "relock of lane 2");
+    wait_rows(10, 1000, "rows after lane 2 relocked");
+    expect_lost(3'b110, "after a set and a clear of lane 2 in one cycle");
+
+    // a read of STATUS in the cycle in which lane 0's bit is set returns the bit clear
+    write_status(32'h0000_0700);
+    stop_at_bad_block(0, "read with a set");
+    reached = lost_cases[2];
+    align_transfer(access);
+    stop_cycle[0] = access - 3;
+    read_register(STATUS, value);
+    end_stop(0);
+    if (lost_cases[2] == reached)
+      fail("the read of STATUS missed the set of lane 0's bit");
+    if (value[10:8] !== 3'b000)
+      fail($sformatf("a read in the cycle of the set returned LOCK_LOST %b", value[10:8]));
+    wait_unaligned(1000, "lock loss on lane 0");
+    wait_aligned(4000, "relock of lane 0");
+    wait_rows(10, 1000, "rows after lane 0 relocked");
+    expect_lost(3'b001, "after a read in the cycle of the set");
+
+    // a clear of all three with lane 1's set: lanes 0 and 2 clear, lane 1 stays set
+    lose_lock(2, 1, "lane 2 before a clear of all three");
+    expect_lost(3'b101, "before a clear of all three");
+    stop_at_bad_block(1, "clear of all three");
+    reached = lost_cases[0];
+    reached_other = lost_cases[1];
+    align_transfer(access);
+    stop_cycle[1] = access - 3;
+    write_status(32'h0000_0700);
+    end_stop(1);
+    if (lost_cases[0] == reached || lost_cases[1] == reached_other)
+      fail("the clear of all three bits missed the set of lane 1's");
+    wait_unaligned(1000, "lock loss on lane 1");
+    wait_aligned(4000, "relock of lane 1");
+    wait_rows(10, 1000, "rows after lane 1 relocked");
+    expect_lost(3'b010, "after a clear of all three with a set of lane 1");
+
+    phy_mode = PHY_LINE;
+    wait_rows(20, 1000, "rows at the line rate");
+    read_all_registers();
+  endtask
+
+  task automatic core_reset_in_traffic();
+    core_rst_n = 1'b0;
+    wait_cycles(20);
+    @(posedge apb_pclk);
+    #2.2;
+    core_rst_n = 1'b1;
+  endtask
+
+  // from three aligned lanes at a period field of 1
+  task automatic lock_lost_core_reset();
+    logic [31:0] rdata;
+    logic        error;
+    bit          completed;
+    expect_lost(3'b000, "after the core reset steps");
+    write_register(LOCK_CFG, ONE_BAD_DROPS);
+    lose_lock(0, 1, "one bad header on lane 0");
+    lose_lock(2, 1, "one bad header on lane 2");
+    expect_lost(3'b101, "before a core reset");
+
+    // core reset alone in mid-traffic, then a read of STATUS as the first access
+    core_reset_in_traffic();
+    first_access_after(STATUS);
+    expect_lost(3'b000, "after a core reset");
+    write_register(MARKER_CFG, 32'd1);
+    wait_aligned(4000, "lock after a core reset");
+    wait_rows(20, 1000, "rows after a core reset");
+    expect_lost(3'b000, "in traffic after a core reset");
+    lose_lock(1, 16, "16 bad headers on lane 1 after a core reset");
+    expect_lost(3'b010, "after a lock loss that followed a core reset");
+
+    // core reset alone, then a clear of lane 1's bit as the first access
+    core_reset_in_traffic();
+    apb_transfer(1'b1, STATUS, 32'h0000_0200, 4'b0010, 1'b1, rdata, error, completed);
+    if (!completed)
+      fail("a clear of LOCK_LOST after a core reset did not complete");
+    expect_lost(3'b000, "after a clear in the first cycle after a core reset");
+
+    // a short core reset inside a clear of lane 0's bit, with lanes 0 and 2 set
+    write_register(MARKER_CFG, 32'd1);
+    write_register(LOCK_CFG, ONE_BAD_DROPS);
+    wait_aligned(4000, "lock after a second core reset");
+    wait_rows(20, 1000, "rows after a second core reset");
+    lose_lock(0, 1, "one bad header on lane 0");
+    lose_lock(2, 1, "one bad header on lane 2");
+    fork
+      apb_transfer(1'b1, STATUS, 32'h0000_0100, 4'b0010, 1'b1, rdata, error, completed);
+      begin
+        @(posedge apb_pclk);
+        @(posedge apb_pclk);
+        #3.1;
+        core_reset_pulse(2.5);
+      end
+    join
+    first_access_after(STATUS);
+    expect_lost(3'b000, "after a short core reset inside a clear");
+    write_register(MARKER_CFG, 32'd1);
+    wait_aligned(4000, "lock after a short core reset");
+    wait_rows(20, 1000, "rows after a short core reset");
+    lose_lock(2, 16, "16 bad headers on lane 2");
+    expect_lost(3'b100, "after a lock loss that followed a short core reset");
+
+    // a clear of lane 0 leaves lane 2's bit
+    write_status(32'h0000_0100);
+    expect_lost(3'b100, "after a clear of lane 0 with lane 2 set");
+    read_all_registers();
+  endtask
+
+  // from three aligned lanes at a period field of 1
+  task automatic lock_lost_apb_reset();
+    logic [31:0] value;
+    logic [31:0] rdata;
+    logic        error;
+    bit          completed;
+    expect_lost(3'b000, "after the apb reset steps");
+    write_register(LOCK_CFG, ONE_BAD_DROPS);
+    lose_lock(0, 1, "one bad header on lane 0");
+    lose_lock(2, 1, "one bad header on lane 2");
+    expect_lost(3'b101, "before an apb reset");
+
+    // apb reset alone in mid-traffic, then a read of STATUS as the first access
+    @(posedge apb_pclk);
+    #4.1;
+    apb_reset_pulse(27.0);
+    forget_responses();
+    first_access_after(STATUS);
+    expect_lost(3'b101, "after an apb reset");
+
+    // apb reset alone, then a clear of lane 0's bit as the first access
+    @(posedge apb_pclk);
+    #4.1;
+    apb_reset_pulse(27.0);
+    forget_responses();
+    apb_transfer(1'b1, STATUS, 32'h0000_0100, 4'b0010, 1'b1, rdata, error, completed);
+    if (!completed || error)
+      fail("a clear of LOCK_LOST in the first cycle after an apb reset did not complete normally");
+    expect_lost(3'b100, "after a clear in the first cycle after an apb reset");
+
+    // a lock loss on lane 1 while the apb reset is held
+    apb_presetn = 1'b0;
+    bad_headers_left[1] = 1;
+    wait_unaligned(1000, "lock loss on lane 1 in an apb reset");
+    wait_aligned(4000, "relock of lane 1 in an apb reset");
+    @(posedge apb_pclk);
+    #4.1;
+    apb_presetn = 1'b1;
+    forget_responses();
+    first_access_after(STATUS);
+    expect_lost(3'b110, "after a lock loss in an apb reset");
+
+    // a clear of lane 1's bit that the core has seen before an apb reset. The reset falls
+    // in the setup phase, as in the apb reset run.
+    fork
+      apb_transfer(1'b1, STATUS, 32'h0000_0200, 4'b0010, 1'b0, rdata, error, completed);
+      begin
+        @(posedge apb_pclk);
+        #3.0;
+        apb_reset_pulse(23.0);
+      end
+    join
+    if (completed)
+      fail("a transfer completed across an apb reset");
+    forget_responses();
+    first_access_after(STATUS);
+    expect_lost(3'b100, "after a clear that the core saw before an apb reset");
+
+    // a clear of lane 2's bit that the core has not seen, with the core clock slowed as in
+    // the apb reset run
+    set_core_period(23.3);
+    read_register(STATUS, value);
+    fork
+      apb_transfer(1'b1, STATUS, 32'h0000_0400, 4'b0010, 1'b0, rdata, error, completed);
+      begin
+        @(posedge apb_pclk);
+        #3.0;
+        apb_reset_pulse(31.0);
+      end
+    join
+    if (completed)
+      fail("a transfer completed across an apb reset");
+    set_core_period(period_ns);
+    forget_responses();
+    first_access_after(STATUS);
+    expect_lost(3'b100, "after a clear that the core did not see before an apb reset");
+    wait_rows(20, 1000, "rows after the apb resets");
+    read_all_registers();
+  endtask
+
+  // from two aligned lanes at a period field of 1, with lane 2 sending words that never lock
+  task automatic lock_lost_two_lanes();
+    int          access;
+    int          reached;
+    write_register(LOCK_CFG, ONE_BAD_DROPS);
+
+    // lanes 0 and 1 drop lock while lane 2 sends words that never lock
+    lose_lock(0, 1, "one bad header on lane 0");
+    lose_lock(1, 1, "one bad header on lane 1");
+    wait_cycles(500);
+    expect_lost(3'b011, "after lock losses in two-lane mode");
+    expect_lock_losses(2, 0);
+    write_status(32'h0000_0700);
+    expect_lost(3'b000, "after a clear in two-lane mode");
+
+    // lane 2's bit set with three lanes stays through the change to two, and a clear
+    // takes it while the lane is idle. Lane 2 falls silent at each change to two lanes
+    // from now on, since words that never lock would drop its lock before the receiver
+    // follows.
+    lane2_garbage = 1'b0;
+    write_register(CTRL, 32'h3);
+    tx_next_lanes = 3;
+    wait_aligned(5000, "change to three lanes");
+    wait_rows(20, 1000, "three-lane rows");
+    lose_lock(2, 1, "one bad header on lane 2");
+    expect_lost(3'b100, "after a lock loss on lane 2");
+    tx_next_lanes = 2;
+    while (tx_lanes != 2)
+      wait_cycles(1);
+    wait_cycles(150);
+    write_register(CTRL, 32'h1);
+    wait_aligned(3000, "change to two lanes");
+    wait_rows(20, 1000, "two-lane rows after the change");
+    expect_lost(3'b100, "after the change to two lanes");
+    reached = lost_cases[4];
+    write_status(32'h0000_0400);
+    if (lost_cases[4] == reached)
+      fail("the clear did not meet a set bit of an idle lane");
+    expect_lost(3'b000, "after a clear of idle lane 2");
+
+    // lane 2 drops lock in the cycle in which the core performs the change to two lanes,
+    // one cycle before LOCK_LOSS would count, so neither the counter nor the bit takes it.
+    // The transmitter stays at three lanes until the change, so the stream check rests
+    // until it follows.
+    write_register(CTRL, 32'h3);
+    tx_next_lanes = 3;
+    wait_aligned(5000, "second change to three lanes");
+    wait_rows(20, 1000, "three-lane rows");
+    phy_mode = PHY_PEAK;
+    wait_rows(20, 1000, "three-lane rows at the peak");
+    stop_at_bad_block(2, "lock loss in the cycle of the change");
+    stream_check_paused = 1'b1;
+    reached = lost_cases[3];
+    align_transfer(access);
+    stop_cycle[2] = access - 2;
+    write_register(CTRL, 32'h1);
+    end_stop(2);
+    if (lost_cases[3] == reached)
+      fail("lane 2 did not drop lock in the cycle of the change to two lanes");
+    phy_mode = PHY_LINE;
+    tx_next_lanes = 2;
+    while (tx_lanes != 2)
+      wait_cycles(1);
+    wait_cycles(150);
+    for (int m = 0; m < 2; m++)
+      stream_check_epoch[m] = model_flush_count[m] + 1;
+    stream_check_paused = 1'b0;
+    write_register(CTRL, 32'h101);
+    wait_aligned(3000, "two lanes after lane 2 dropped lock");
+    wait_rows(30, 1000, "two-lane rows after lane 2 dropped lock");
+    expect_lost(3'b000, "after lane 2 dropped lock as it became idle");
+    expect_lock_losses(2, 1);
+    read_all_registers();
+  endtask
+
   // end of a run
   function automatic void finish_run();
     int compared;
@@ -2287,6 +2790,7 @@
     for (int c = 0; c < 5; c++) begin
       protocol_cases[c] = 0;
       fill_cases[c] = 0;
+      lost_cases[c] = 0;
     end
     for (int c = 0; c < 4; c++)
       row_shapes[c] = 0;
@@ -2314,9 +2818,19 @@
     join_none
     case (test_name)
       "workload":           run_workload();
-      "two_lanes":          run_two_lanes();
-      "lock_thresholds":    run_lock_thresholds();
-      "marker_faults":      run_marker_faults();
+      "two_lanes": begin
+        run_two_lanes();
+        lock_lost_two_lanes();
+      end
+      "lock_thresholds": begin
+        run_lock_thresholds();
+        lock_lost_lanes();
+      end
+      "marker_faults": begin
+        run_marker_faults();
+        lock_lost_clears();
+        lock_lost_collisions();
+      end
       "marker_protocol":    run_marker_protocol();
       "skew_overflow": begin
         run_skew_overflow();
@@ -2329,10 +2843,12 @@
       "core_reset": begin
         run_core_reset();
         fill_max_core_reset();
+        lock_lost_core_reset();
       end
       "apb_reset": begin
         run_apb_reset();
         fill_max_apb_reset();
+        lock_lost_apb_reset();
       end
       "scan_mode":          run_scan_mode();
       "registers_parity": begin
--- a/model/lane_aggregator_model.sv
+++ b/model/lane_aggregator_model.sv
@@ -47,7 +47,8 @@
   output logic [2:0]   obs_wrong_marker,
   output logic [4:0]   obs_protocol,
   output logic [29:0]  obs_held,
-  output logic [4:0]   obs_fill_case
+  output logic [4:0]   obs_fill_case,
+  output logic [4:0]   obs_lost_case
 );
 
   localparam logic [63:0] MARKER_PATTERN = 64'hA6C3_5E91_0F7B_24D8;
@@ -220,6 +221,7 @@
   logic [15:0] realign_count;
   logic [15:0] lane_counter [3][5];
   logic [9:0]  fill_max [3];
+  logic [2:0]  lock_lost;
   logic        realign_request;
   logic        lane2_restart;
   logic [2:0]  status_lock;
@@ -293,6 +295,11 @@
   // an idle lane with a count above its field
   logic [4:0]   fill_case;
 
+  // LOCK_LOST cases reached, by bit: a set and a clear of one bit, a clear of a set bit
+  // while another lane's bit is set, a read of STATUS with a set, a lock-loss pulse of an
+  // idle lane, a clear of an idle lane's set bit
+  logic [4:0]   lost_case;
+
   logic         take_valid;
   int           take_size;
   entry_t       take_block [3];
@@ -384,6 +391,7 @@
     lane2_restart   = 1'b0;
     status_lock     = '0;
     status_aligned  = 1'b0;
+    lock_lost       = '0;
     for (int l = 0; l < 3; l++) begin
       for (int c = 0; c < 5; c++)
         lane_counter[l][c] = '0;
@@ -417,6 +425,7 @@
     popped          = 1'b0;
     protocol_case   = '0;
     fill_case       = '0;
+    lost_case       = '0;
     take_valid      = 1'b0;
     take_size       = 0;
     carry_size      = 0;
@@ -440,7 +449,7 @@
         12'h004: value = {9'b0, cfg_window, 2'b0, cfg_bad, 1'b0, cfg_good};
         12'h008: value = {24'b0, cfg_period};
         12'h00C: value = {23'b0, inject_armed, 6'b0, inject_lane};
-        12'h010: value = {27'b0, status_aligned, 1'b0, status_lock};
+        12'h010: value = {21'b0, lock_lost, 3'b0, status_aligned, 1'b0, status_lock};
         12'h014: value = {2'b0, skew[2], skew[1], skew[0]};
         12'h018: value = {2'b0, fill_max[2], fill_max[1], fill_max[0]};
         12'h020: value = {16'b0, realign_count};
@@ -482,6 +491,8 @@
     logic         fill_read;
     int           held_now [3];
     logic         fill_above [3];
+    logic [2:0]   lost_clear;
+    logic [2:0]   lost_set;
     logic         next_realign_request;
     logic         next_lane2_restart;
     logic         next_three_lanes;
@@ -516,6 +527,7 @@
 
     protocol_case = '0;
     fill_case     = '0;
+    lost_case     = '0;
     if (flush && popped)
       protocol_case[2] = 1'b1;
     if (flush && stage3_valid[2])
@@ -559,6 +571,7 @@
     realign_clear = write_access && request_strobe != 4'b0 && request_address == 12'h020;
     fill_clear    = write_access && request_strobe != 4'b0 && request_address == 12'h018;
     fill_read     = access && !request_write && request_address == 12'h018;
+    lost_clear    = (write_access && request_strobe[1] && request_address == 12'h010) ? request_wdata[10:8] : 3'b0;
 
     // alignment search and release
     align_now = 1'b0;
@@ -937,6 +950,23 @@
     if (fill_clear && flush)
       fill_case[2] = 1'b1;
 
+    // lock loss flags take the LOCK_LOSS count events, and a set wins over a clear
+    for (int l = 0; l < 3; l++)
+      lost_set[l] = active[l] && lock_loss_now[l];
+    for (int l = 0; l < 3; l++) begin
+      if (lost_set[l] && lost_clear[l])
+        lost_case[0] = 1'b1;
+      if (lock_lost[l] && lost_clear[l] && !lost_set[l] && lost_set != 3'b0)
+        lost_case[1] = 1'b1;
+      if (lock_loss_now[l] && !active[l])
+        lost_case[3] = 1'b1;
+      if (lock_lost[l] && lost_clear[l] && !active[l])
+        lost_case[4] = 1'b1;
+    end
+    if (access && !request_write && request_address == 12'h010 && lost_set != 3'b0)
+      lost_case[2] = 1'b1;
+    lock_lost = lost_set | (lock_lost & ~lost_clear);
+
     // register writes
     next_realign_request = 1'b0;
     next_lane2_restart   = 1'b0;
@@ -1012,6 +1042,7 @@
     obs_row_backlog  <= out_row_backlog;
     obs_protocol     <= protocol_case;
     obs_fill_case    <= fill_case;
+    obs_lost_case    <= lost_case;
     for (int l = 0; l < 3; l++) begin
       obs_held[10*l +: 10] <= 10'(held(l));
       obs_window_count[7*l +: 7] <= window_headers[l];
