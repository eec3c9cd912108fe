--- a/tb/lane_aggregator_tb.sv
+++ b/tb/lane_aggregator_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [11:0] INJECT         = 12'h00C;
   localparam logic [11:0] STATUS         = 12'h010;
   localparam logic [11:0] SKEW           = 12'h014;
+  localparam logic [11:0] FILL_MAX       = 12'h018;
   localparam logic [11:0] REALIGN_COUNT  = 12'h020;
   localparam int          BAD_HEADER     = 0;
   localparam int          LOCK_LOSS      = 1;
@@ -22,6 +23,9 @@
   localparam int          OVERFLOW       = 3;
   localparam int          PARITY_ERROR   = 4;
 
+  // a lane holds at most its 512 FIFO entries and the 8 of its head queue
+  localparam int          HELD_LIMIT     = 520;
+
   typedef enum int {PHY_OFF, PHY_LINE, PHY_PEAK} phy_mode_t;
 
   string test_name;
@@ -114,6 +118,8 @@
   logic [20:0]  model_window_count [2];
   logic [2:0]   model_wrong_marker [2];
   logic [4:0]   model_protocol [2];
+  logic [29:0]  model_held [2];
+  logic [4:0]   model_fill_case [2];
 
   for (genvar m = 0; m < 2; m++) begin : g_model
     lane_aggregator_model #(
@@ -156,7 +162,9 @@
       .obs_row_backlog  (model_row_backlog[m]),
       .obs_window_count (model_window_count[m]),
       .obs_wrong_marker (model_wrong_marker[m]),
-      .obs_protocol     (model_protocol[m])
+      .obs_protocol     (model_protocol[m]),
+      .obs_held         (model_held[m]),
+      .obs_fill_case    (model_fill_case[m])
     );
   end
 
@@ -241,6 +249,10 @@
   bit           false_pending [3];
   bit           false_in_last_row [3];
   int           lane_marker_period [3];
+  longint       lane_block_base [3];
+  bit           hold_lane [3];
+  int           hold_steps [3];
+  int           hold_step_cycle [3];
 
   // transmitted stream, by tag
   logic [131:0] sent_block [int unsigned];
@@ -311,6 +323,7 @@
     markers_head[lane] = 0;
     markers_size[lane] = 0;
     lane_bits_pushed[lane] = offset;
+    lane_block_base[lane] = offset;
     lane_bits_sent[lane] = 0;
     scrambler[lane] = {$urandom, $urandom};
   endfunction
@@ -411,6 +424,24 @@
     end
   endfunction
 
+  // a held lane stops before the word that ends its next data block. Each step lets one
+  // such word go, from the negedge of cycle hold_step_cycle on. Markers pass, since the
+  // write side consumes them.
+  function automatic bit hold_passes(input int lane);
+    longint block_end;
+    if (!hold_lane[lane])
+      return 1'b1;
+    block_end = lane_block_base[lane] + 132 * ((lane_bits_sent[lane] - lane_block_base[lane]) / 132 + 1);
+    if (block_end > lane_bits_sent[lane] + 64)
+      return 1'b1;
+    if (markers_size[lane] > 0 && marker_end[lane][markers_head[lane]] == block_end)
+      return 1'b1;
+    if (hold_steps[lane] == 0 || cycle < hold_step_cycle[lane])
+      return 1'b0;
+    hold_steps[lane]--;
+    return 1'b1;
+  endfunction
+
   logic [63:0] tx_word [3];
   logic [2:0]  tx_valid;
 
@@ -434,7 +465,7 @@
           lane_buffer[l] = lane_buffer[l] | (264'(next_block) << lane_buffer_bits[l]);
           lane_buffer_bits[l] += 132;
         end
-        if (lane_buffer_bits[l] < 64) begin
+        if (lane_buffer_bits[l] < 64 || !hold_passes(l)) begin
           valid = 1'b0;
         end else begin
           tx_word[l] = lane_buffer[l][63:0];
@@ -476,6 +507,9 @@
       false_pending[l]        = 1'b0;
       false_in_last_row[l]    = 1'b0;
       lane_marker_period[l]   = 0;
+      hold_lane[l]            = 1'b0;
+      hold_steps[l]           = 0;
+      hold_step_cycle[l]      = 0;
     end
     lane_offset[1] = lane_offset[0];
     line_phase[1]  = line_phase[0];
@@ -664,6 +698,7 @@
     read_register(INJECT, value);
     read_register(STATUS, value);
     read_register(SKEW, value);
+    read_register(FILL_MAX, value);
     read_all_counters();
   endtask
 
@@ -782,6 +817,9 @@
   // protocol cases that the model reached, by the bits of obs_protocol
   int protocol_cases [5];
 
+  // FILL_MAX cases that the model reached, by the bits of obs_fill_case
+  int fill_cases [5];
+
   function automatic void compare_output(input int index, input string name, input logic [395:0] expected,
                                          input logic [395:0] got);
     if (got !== expected) begin
@@ -832,6 +870,9 @@
       for (int c = 0; c < 5; c++)
         if (model_protocol[0][c])
           protocol_cases[c]++;
+      for (int c = 0; c < 5; c++)
+        if (model_fill_case[0][c])
+          fill_cases[c]++;
     end
   end
 
@@ -979,7 +1020,7 @@
   endtask
 
   // accesses outside the map
-  logic [11:0] bad_addresses [] = '{12'h018, 12'h01C, 12'h024, 12'h0FC, 12'h114, 12'h11C,
+  logic [11:0] bad_addresses [] = '{12'h01C, 12'h024, 12'h0FC, 12'h114, 12'h11C,
                                     12'h134, 12'h154, 12'h160, 12'hFFC, 12'h002, 12'h103};
 
   // runs
@@ -1819,6 +1860,369 @@
     read_all_registers();
   endtask
 
+  // FILL_MAX
+  function automatic int fill_field(input logic [31:0] value, input int lane);
+    return int'(value[10*lane +: 10]);
+  endfunction
+
+  function automatic int held_count(input int lane);
+    return int'(model_held[0][10*lane +: 10]);
+  endfunction
+
+  realtime core_edge_time;
+  always @(posedge core_clk) core_edge_time = $realtime;
+
+  // core cycle of the access of a transfer started at the next apb edge. The slice raises
+  // the request at the edge after that, and the core performs the access in the cycle after
+  // its second synchronizer stage. An apb edge within 60 ps of a core edge is skipped,
+  // because the order of the two is then a race.
+  task automatic align_transfer(output int access);
+    realtime request_time;
+    real     now_edges;
+    real     request_edges;
+    forever begin
+      @(posedge apb_pclk);
+      request_time  = $realtime + 20.0;
+      now_edges     = ($realtime - core_edge_time) / period_ns;
+      request_edges = (request_time - core_edge_time) / period_ns;
+      if (now_edges * period_ns > 0.06 && (1.0 - now_edges) * period_ns > 0.06
+          && (request_edges - $floor(request_edges)) * period_ns > 0.06
+          && ($ceil(request_edges) - request_edges) * period_ns > 0.06)
+        break;
+    end
+    access = cycle + int'($ceil(request_edges)) + 1;
+  endtask
+
+  // new lane skews and a full reset in mid-run. The period count goes on from the last
+  // period sent, so the stream and latency checks never meet a period number twice.
+  task automatic restart_traffic(input int period_field, input int skew1_cycles, input int skew2_cycles);
+    int period;
+    period = tx_period;
+    transmitter_start(3, period_field, PHY_LINE, skew1_cycles, skew2_cycles);
+    tx_period = period;
+    reset_all();
+  endtask
+
+  task automatic fill_max_known_skew();
+    logic [31:0] value;
+    logic [31:0] skew_value;
+    logic [31:0] previous;
+    int          high [2];
+    restart_traffic(3, 150, 300);
+    expect_register(FILL_MAX, 32'h0);
+    write_register(MARKER_CFG, 32'd3);
+    wait_aligned(4000, "initial lock");
+    wait_rows(40, 1000, "first rows");
+
+    // high-water against the skew, from a clear after alignment. Lane 0 leads lane 1 by
+    // 150 cycles and lane 2 by 300, about 44 and 88 blocks at the line rate.
+    write_register(FILL_MAX, 32'h0);
+    wait_cycles(400);
+    read_register(SKEW, skew_value);
+    read_register(FILL_MAX, value);
+    note($sformatf("skew %0d, %0d, %0d blocks, high-water %0d, %0d, %0d blocks",
+                   fill_field(skew_value, 0), fill_field(skew_value, 1), fill_field(skew_value, 2),
+                   fill_field(value, 0), fill_field(value, 1), fill_field(value, 2)));
+    for (int l = 0; l < 3; l++)
+      if (fill_field(value, l) < fill_field(skew_value, l) || fill_field(value, l) > fill_field(skew_value, l) + 8)
+        fail($sformatf("FILL_MAX lane %0d reads %0d with a skew of %0d blocks", l,
+                       fill_field(value, l), fill_field(skew_value, l)));
+    if (fill_field(skew_value, 2) != 0 || fill_field(skew_value, 0) < 80)
+      fail("lane 0 does not lead lane 2 by the transmitted skew");
+
+    // lane 2, which holds least, stops for 300 cycles, so lanes 0 and 1 hold about 88 blocks
+    // more, and reads follow the rise
+    write_register(FILL_MAX, 32'h0);
+    read_register(FILL_MAX, previous);
+    pause_lane(2, 300);
+    while (lane_start_cycle[2] > cycle + 60) begin
+      read_register(FILL_MAX, value);
+      for (int l = 0; l < 3; l++)
+        if (fill_field(value, l) < fill_field(previous, l))
+          fail($sformatf("FILL_MAX lane %0d fell from %0d to %0d without a clear", l,
+                         fill_field(previous, l), fill_field(value, l)));
+      previous = value;
+    end
+    wait_rows(20, 1000, "rows after lane 2 resumed");
+    read_register(FILL_MAX, value);
+    for (int l = 0; l < 2; l++) begin
+      high[l] = fill_field(value, l);
+      if (high[l] < fill_field(skew_value, l) + 70)
+        fail($sformatf("FILL_MAX lane %0d reads %0d after lane 2 paused for 300 cycles", l, high[l]));
+    end
+
+    // lanes 0 and 1 stop as long, which takes them back to the first skew. The fields keep
+    // the high-water, also across a write without strobes, until a clear takes the lower counts.
+    pause_lane(0, 300);
+    pause_lane(1, 300);
+    wait_cycles(350);
+    wait_rows(20, 1000, "rows after lanes 0 and 1 resumed");
+    write_register(FILL_MAX, 32'h0, 4'b0000);
+    read_register(FILL_MAX, value);
+    for (int l = 0; l < 2; l++)
+      if (fill_field(value, l) < high[l])
+        fail($sformatf("FILL_MAX lane %0d fell from %0d to %0d with its count", l,
+                       high[l], fill_field(value, l)));
+    write_register(FILL_MAX, 32'h0, 4'b0100);
+    read_register(FILL_MAX, value);
+    for (int l = 0; l < 2; l++)
+      if (fill_field(value, l) > high[l] - 60)
+        fail($sformatf("FILL_MAX lane %0d reads %0d after a clear, high-water was %0d", l,
+                       fill_field(value, l), high[l]));
+    wait_rows(20, 1000, "rows after the clear");
+    read_all_registers();
+  endtask
+
+  task automatic fill_max_overflow();
+    logic [31:0] value;
+    int          access;
+    int          steps;
+    int          waited;
+    int          lane1_count;
+    int          reached [3];
+    restart_traffic(3, 400, 700);
+    write_register(MARKER_CFG, 32'd3);
+    wait_aligned(5000, "initial lock");
+    wait_rows(40, 1000, "first rows");
+    read_register(FILL_MAX, value);
+
+    // rows held at the PHY peak, so that every count rises, lane 0's first. The lanes then
+    // stop before their next data blocks. Lane 2 is stopped too, because at the peak its
+    // count rises in about every second cycle and would meet the read and the clear below
+    // by chance.
+    write_register(CTRL, 32'h2);
+    phy_mode = PHY_PEAK;
+    waited = 0;
+    while (held_count(0) < HELD_LIMIT - 12 && waited < 3000) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    hold_lane[0] = 1'b1;
+    hold_lane[1] = 1'b1;
+    hold_lane[2] = 1'b1;
+    wait_cycles(12);
+
+    // a read in the cycle in which lane 0's field rises: one block of lane 0 is let go so
+    // that it reaches the write register as the core performs the read
+    reached[1] = fill_cases[1];
+    align_transfer(access);
+    hold_step_cycle[0] = access - 5;
+    hold_steps[0] = 1;
+    read_register(FILL_MAX, value);
+    if (fill_cases[1] == reached[1])
+      fail("the read of FILL_MAX missed the update of lane 0's field");
+
+    // lane 0 to its limit, a block at a time
+    steps = 0;
+    while (held_count(0) < HELD_LIMIT && steps < 20) begin
+      hold_step_cycle[0] = 0;
+      hold_steps[0] = 1;
+      wait_cycles(8);
+      steps++;
+    end
+    if (held_count(0) != HELD_LIMIT)
+      fail($sformatf("lane 0 holds %0d blocks, not %0d", held_count(0), HELD_LIMIT));
+    read_register(FILL_MAX, value);
+    if (fill_field(value, 0) != HELD_LIMIT)
+      fail($sformatf("FILL_MAX lane 0 reads %0d with a full FIFO", fill_field(value, 0)));
+    expect_register(counter_address(0, OVERFLOW), 32'd0);
+
+    // lane 0's next block overflows, and a clear lands in the flush cycle. Lane 1's count
+    // rises in that cycle too. The flush must leave the fields as the clear set them.
+    reached[0] = fill_cases[0];
+    reached[2] = fill_cases[2];
+    lane1_count = held_count(1);
+    align_transfer(access);
+    hold_step_cycle[0] = access - 5;
+    hold_steps[0] = 1;
+    hold_step_cycle[1] = access - 5;
+    hold_steps[1] = 1;
+    write_register(FILL_MAX, 32'h0);
+    hold_lane[0] = 1'b0;
+    hold_lane[1] = 1'b0;
+    hold_lane[2] = 1'b0;
+    note($sformatf("clear of FILL_MAX in cycle %0d, with lane 0's overflow and lane 1's next block", access));
+    if (fill_cases[2] == reached[2])
+      fail("the clear of FILL_MAX missed the flush cycle of the overflow");
+    if (fill_cases[0] == reached[0])
+      fail("no count rose above its field in the cycle of the clear");
+    read_register(FILL_MAX, value);
+    if (fill_field(value, 0) != HELD_LIMIT)
+      fail($sformatf("FILL_MAX lane 0 reads %0d after the overflow's flush", fill_field(value, 0)));
+    if (fill_field(value, 1) != lane1_count + 1)
+      fail($sformatf("FILL_MAX lane 1 reads %0d after the flush, not the %0d blocks it held in the clear's cycle",
+                     fill_field(value, 1), lane1_count + 1));
+    read_register(counter_address(0, OVERFLOW), value);
+    if (value == 32'd0)
+      fail("no overflow counted on lane 0");
+
+    write_register(CTRL, 32'h3);
+    phy_mode = PHY_LINE;
+    wait_aligned(3000, "after the overflow");
+    wait_rows(40, 1000, "rows after the overflow");
+    read_register(FILL_MAX, value);
+    if (fill_field(value, 0) != HELD_LIMIT)
+      fail($sformatf("FILL_MAX lane 0 reads %0d after the realignment", fill_field(value, 0)));
+    read_all_registers();
+  endtask
+
+  // from three aligned lanes at a period field of 1
+  task automatic fill_max_lane_modes();
+    logic [31:0] value;
+    logic [31:0] idle_value;
+    int          access;
+    int          reached;
+
+    // three lanes to two with rows held, and a block of lane 2 let go so that it reaches the
+    // write register in the cycle after the change, when the lane is already idle and its
+    // count rises above its field. The transmitter stays at three lanes for now, so the
+    // stream check rests until it follows.
+    write_register(CTRL, 32'h2);
+    hold_lane[2] = 1'b1;
+    wait_cycles(100);
+    write_register(FILL_MAX, 32'h0);
+    stream_check_paused = 1'b1;
+    reached = fill_cases[4];
+    align_transfer(access);
+    hold_step_cycle[2] = access - 4;
+    hold_steps[2] = 1;
+    write_register(CTRL, 32'h0);
+    hold_lane[2] = 1'b0;
+    if (fill_cases[4] == reached)
+      fail("lane 2's count did not rise above its field while the lane was idle");
+    read_register(FILL_MAX, idle_value);
+    if (fill_field(idle_value, 2) == 0)
+      fail("FILL_MAX lane 2 reads 0 after the change to two lanes");
+
+    tx_next_lanes = 2;
+    while (tx_lanes != 2)
+      wait_cycles(1);
+    wait_cycles(150);
+    for (int m = 0; m < 2; m++)
+      stream_check_epoch[m] = model_flush_count[m] + 1;
+    stream_check_paused = 1'b0;
+    write_register(CTRL, 32'h101);
+    wait_aligned(3000, "two lanes");
+    wait_rows(30, 1000, "two-lane rows");
+    read_register(FILL_MAX, value);
+    if (fill_field(value, 2) != fill_field(idle_value, 2))
+      fail($sformatf("FILL_MAX lane 2 went from %0d to %0d while idle", fill_field(idle_value, 2),
+                     fill_field(value, 2)));
+
+    // a clear in two-lane mode: lanes 0 and 1 take their counts and the idle lane reads 0
+    reached = fill_cases[3];
+    write_register(FILL_MAX, 32'h0);
+    if (fill_cases[3] == reached)
+      fail("the clear did not meet a value in the idle lane's field");
+    read_register(FILL_MAX, value);
+    if (fill_field(value, 2) != 0)
+      fail($sformatf("FILL_MAX lane 2 reads %0d after a clear while idle", fill_field(value, 2)));
+    wait_rows(30, 1000, "two-lane rows after the clear");
+    read_register(FILL_MAX, value);
+    if (fill_field(value, 2) != 0)
+      fail($sformatf("FILL_MAX lane 2 reads %0d while idle", fill_field(value, 2)));
+
+    // back to three lanes, where lane 2's field follows its count again
+    write_register(CTRL, 32'h3);
+    tx_next_lanes = 3;
+    wait_aligned(5000, "change back to three lanes");
+    wait_rows(20, 1000, "three-lane rows");
+    read_register(FILL_MAX, value);
+    if (fill_field(value, 2) == 0)
+      fail("FILL_MAX lane 2 reads 0 with lane 2 active again");
+    read_all_registers();
+  endtask
+
+  // from three aligned lanes at a period field of 1
+  task automatic fill_max_core_reset();
+    logic [31:0] value;
+    logic [31:0] rdata;
+    logic        error;
+    bit          completed;
+    read_register(FILL_MAX, value);
+    if (fill_field(value, 0) == 0)
+      fail("FILL_MAX lane 0 reads 0 in traffic");
+
+    // core reset alone in mid-traffic, then a read of FILL_MAX as the first access
+    core_rst_n = 1'b0;
+    wait_cycles(20);
+    @(posedge apb_pclk);
+    #2.2;
+    core_rst_n = 1'b1;
+    first_access_after(FILL_MAX);
+    expect_register(FILL_MAX, 32'h0);
+    write_register(MARKER_CFG, 32'd1);
+    wait_aligned(4000, "lock after a core reset");
+    wait_rows(20, 1000, "rows after a core reset");
+    read_register(FILL_MAX, value);
+    if (fill_field(value, 0) == 0)
+      fail("FILL_MAX lane 0 reads 0 in traffic after a core reset");
+
+    // a short core reset inside a clear
+    fork
+      apb_transfer(1'b1, FILL_MAX, 32'h0, 4'hF, 1'b1, rdata, error, completed);
+      begin
+        @(posedge apb_pclk);
+        @(posedge apb_pclk);
+        #3.1;
+        core_reset_pulse(2.5);
+      end
+    join
+    first_access_after(FILL_MAX);
+    expect_register(FILL_MAX, 32'h0);
+    write_register(MARKER_CFG, 32'd1);
+    wait_aligned(4000, "lock after a short core reset");
+    wait_rows(20, 1000, "rows after a short core reset");
+  endtask
+
+  task automatic fill_max_apb_reset();
+    logic [31:0] value;
+    logic [31:0] earlier;
+    logic [31:0] rdata;
+    logic        error;
+    bit          completed;
+
+    // apb reset alone in mid-traffic, with rows held so that the counts rise across it
+    write_register(FILL_MAX, 32'h0);
+    write_register(CTRL, 32'h2);
+    read_register(FILL_MAX, earlier);
+    @(posedge apb_pclk);
+    #4.1;
+    apb_reset_pulse(27.0);
+    forget_responses();
+    first_access_after(FILL_MAX);
+    read_register(FILL_MAX, value);
+    for (int l = 0; l < 3; l++)
+      if (fill_field(value, l) <= fill_field(earlier, l))
+        fail($sformatf("FILL_MAX lane %0d stayed at %0d across an apb reset with rows held", l,
+                       fill_field(value, l)));
+
+    // the rows drain and the fields keep the high-water, until a clear that the core has
+    // seen before an apb reset takes the lower counts. The reset falls in the setup phase,
+    // as for the counter clear above.
+    write_register(CTRL, 32'h3);
+    wait_rows(40, 1000, "rows after the hold");
+    read_register(FILL_MAX, earlier);
+    fork
+      apb_transfer(1'b1, FILL_MAX, 32'h0, 4'h1, 1'b0, rdata, error, completed);
+      begin
+        @(posedge apb_pclk);
+        #3.0;
+        apb_reset_pulse(23.0);
+      end
+    join
+    if (completed)
+      fail("a transfer completed across an apb reset");
+    forget_responses();
+    first_access_after(FILL_MAX);
+    read_register(FILL_MAX, value);
+    if (fill_field(value, 0) >= fill_field(earlier, 0))
+      fail($sformatf("FILL_MAX lane 0 reads %0d after a clear inside an apb reset, %0d before",
+                     fill_field(value, 0), fill_field(earlier, 0)));
+    wait_rows(20, 1000, "rows after the apb resets");
+    read_all_registers();
+  endtask
+
   // end of a run
   function automatic void finish_run();
     int compared;
@@ -1880,8 +2284,10 @@
       stream_started[m] = 1'b0;
       rows_delivered[m] = 0;
     end
-    for (int c = 0; c < 5; c++)
+    for (int c = 0; c < 5; c++) begin
       protocol_cases[c] = 0;
+      fill_cases[c] = 0;
+    end
     for (int c = 0; c < 4; c++)
       row_shapes[c] = 0;
     scan_en   = 1'b0;
@@ -1912,12 +2318,27 @@
       "lock_thresholds":    run_lock_thresholds();
       "marker_faults":      run_marker_faults();
       "marker_protocol":    run_marker_protocol();
-      "skew_overflow":      run_skew_overflow();
-      "lane_modes":         run_lane_modes();
-      "core_reset":         run_core_reset();
-      "apb_reset":          run_apb_reset();
+      "skew_overflow": begin
+        run_skew_overflow();
+        fill_max_overflow();
+      end
+      "lane_modes": begin
+        run_lane_modes();
+        fill_max_lane_modes();
+      end
+      "core_reset": begin
+        run_core_reset();
+        fill_max_core_reset();
+      end
+      "apb_reset": begin
+        run_apb_reset();
+        fill_max_apb_reset();
+      end
       "scan_mode":          run_scan_mode();
-      "registers_parity":   run_registers_parity();
+      "registers_parity": begin
+        run_registers_parity();
+        fill_max_known_skew();
+      end
       "counter_saturation": run_counter_saturation();
       default:              fail($sformatf("unknown test %s", test_name));
     endcase
--- a/model/lane_aggregator_model.sv
+++ b/model/lane_aggregator_model.sv
@@ -45,7 +45,9 @@
   output logic         obs_row_backlog,
   output logic [20:0]  obs_window_count,
   output logic [2:0]   obs_wrong_marker,
-  output logic [4:0]   obs_protocol
+  output logic [4:0]   obs_protocol,
+  output logic [29:0]  obs_held,
+  output logic [4:0]   obs_fill_case
 );
 
   localparam logic [63:0] MARKER_PATTERN = 64'hA6C3_5E91_0F7B_24D8;
@@ -217,6 +219,7 @@
   logic        inject_armed;
   logic [15:0] realign_count;
   logic [15:0] lane_counter [3][5];
+  logic [9:0]  fill_max [3];
   logic        realign_request;
   logic        lane2_restart;
   logic [2:0]  status_lock;
@@ -285,6 +288,11 @@
   // a lane 2 word in its restart cycle
   logic [4:0]   protocol_case;
 
+  // FILL_MAX cases reached, by bit: a clear with a count above its field, a read with a
+  // field update, a clear in a flush cycle, a clear of an idle lane that holds a value,
+  // an idle lane with a count above its field
+  logic [4:0]   fill_case;
+
   logic         take_valid;
   int           take_size;
   entry_t       take_block [3];
@@ -379,6 +387,7 @@
     for (int l = 0; l < 3; l++) begin
       for (int c = 0; c < 5; c++)
         lane_counter[l][c] = '0;
+      fill_max[l] = '0;
       clear_front_end(l);
       in_word[l]           = '0;
       stage2_valid[l]      = 1'b0;
@@ -407,6 +416,7 @@
     realign_event   = 1'b0;
     popped          = 1'b0;
     protocol_case   = '0;
+    fill_case       = '0;
     take_valid      = 1'b0;
     take_size       = 0;
     carry_size      = 0;
@@ -432,6 +442,7 @@
         12'h00C: value = {23'b0, inject_armed, 6'b0, inject_lane};
         12'h010: value = {27'b0, status_aligned, 1'b0, status_lock};
         12'h014: value = {2'b0, skew[2], skew[1], skew[0]};
+        12'h018: value = {2'b0, fill_max[2], fill_max[1], fill_max[0]};
         12'h020: value = {16'b0, realign_count};
         default: error = 1'b1;
       endcase
@@ -467,6 +478,10 @@
     logic         read_error;
     logic         counter_clear [3][5];
     logic         realign_clear;
+    logic         fill_clear;
+    logic         fill_read;
+    int           held_now [3];
+    logic         fill_above [3];
     logic         next_realign_request;
     logic         next_lane2_restart;
     logic         next_three_lanes;
@@ -500,6 +515,7 @@
     logic         backlog;
 
     protocol_case = '0;
+    fill_case     = '0;
     if (flush && popped)
       protocol_case[2] = 1'b1;
     if (flush && stage3_valid[2])
@@ -524,6 +540,8 @@
       out_bad[l]         = stage3_bad[l];
       head_valid[l]      = queue_size[l] > 0;
       head[l]            = queue_entry[l][queue_head[l]];
+      held_now[l]        = held(l);
+      fill_above[l]      = held_now[l] > int'(fill_max[l]);
       pop[l]             = 1'b0;
       read_fault[l]      = 1'b0;
     end
@@ -539,6 +557,8 @@
         counter_clear[l][c] = write_access && request_strobe != 4'b0
                               && request_address == 12'h100 + 12'(32 * l + 4 * c);
     realign_clear = write_access && request_strobe != 4'b0 && request_address == 12'h020;
+    fill_clear    = write_access && request_strobe != 4'b0 && request_address == 12'h018;
+    fill_read     = access && !request_write && request_address == 12'h018;
 
     // alignment search and release
     align_now = 1'b0;
@@ -899,6 +919,24 @@
     end
     realign_count = realign_clear ? 16'(int'(realign_now)) : saturate(realign_count, int'(realign_now));
 
+    // fill high-water, from the counts at the start of the cycle
+    for (int l = 0; l < 3; l++) begin
+      if (fill_clear && active[l] && fill_above[l])
+        fill_case[0] = 1'b1;
+      if (fill_read && active[l] && fill_above[l])
+        fill_case[1] = 1'b1;
+      if (fill_clear && !active[l] && fill_max[l] != 10'd0)
+        fill_case[3] = 1'b1;
+      if (!active[l] && fill_above[l])
+        fill_case[4] = 1'b1;
+      if (fill_clear)
+        fill_max[l] = active[l] ? 10'(held_now[l]) : 10'd0;
+      else if (active[l] && fill_above[l])
+        fill_max[l] = 10'(held_now[l]);
+    end
+    if (fill_clear && flush)
+      fill_case[2] = 1'b1;
+
     // register writes
     next_realign_request = 1'b0;
     next_lane2_restart   = 1'b0;
@@ -973,7 +1011,9 @@
     obs_row_epoch    <= out_row_epoch;
     obs_row_backlog  <= out_row_backlog;
     obs_protocol     <= protocol_case;
+    obs_fill_case    <= fill_case;
     for (int l = 0; l < 3; l++) begin
+      obs_held[10*l +: 10] <= 10'(held(l));
       obs_window_count[7*l +: 7] <= window_headers[l];
       obs_wrong_marker[l] <= stage3_valid[l] && stage3_block[l][3:0] == HEADER_CONTROL
                              && stage3_block[l][67:4] == MARKER_PATTERN && stage3_block[l][75:68] != 8'(l);
