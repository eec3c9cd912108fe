module lane_aggregator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // the design's default width, which the model must share
  localparam int CROSSBAR_BLOCKS = 3;

  localparam logic [63:0] MARKER_PATTERN = 64'hA6C3_5E91_0F7B_24D8;
  localparam logic [3:0]  HEADER_DATA    = 4'b0011;
  localparam logic [3:0]  HEADER_CONTROL = 4'b1100;

  localparam logic [11:0] CTRL           = 12'h000;
  localparam logic [11:0] LOCK_CFG       = 12'h004;
  localparam logic [11:0] MARKER_CFG     = 12'h008;
  localparam logic [11:0] INJECT         = 12'h00C;
  localparam logic [11:0] STATUS         = 12'h010;
  localparam logic [11:0] SKEW           = 12'h014;
  localparam logic [11:0] REALIGN_COUNT  = 12'h020;
  localparam int          BAD_HEADER     = 0;
  localparam int          LOCK_LOSS      = 1;
  localparam int          MARKER_FAULT   = 2;
  localparam int          OVERFLOW       = 3;
  localparam int          PARITY_ERROR   = 4;

  typedef enum int {PHY_OFF, PHY_LINE, PHY_PEAK} phy_mode_t;

  string test_name;
  real   period_ns;
  int    seed;
  int    errors;
  int    max_errors;
  int    cycle;
  bit    checking;
  bit    finished;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic [63:0]  rx_data [3];
  logic [2:0]   rx_valid;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;

  logic [395:0] row_data;
  logic         row_valid;
  logic         row_cw_start;
  logic [1:0]   row_lanes;
  logic [2:0]   st_lane_lock;
  logic         st_aligned;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  lane_aggregator dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_lane0_data  (rx_data[0]),
    .rx_lane0_valid (rx_valid[0]),
    .rx_lane1_data  (rx_data[1]),
    .rx_lane1_valid (rx_valid[1]),
    .rx_lane2_data  (rx_data[2]),
    .rx_lane2_valid (rx_valid[2]),
    .row_data       (row_data),
    .row_valid      (row_valid),
    .row_cw_start   (row_cw_start),
    .row_lanes      (row_lanes),
    .st_lane_lock   (st_lane_lock),
    .st_aligned     (st_aligned),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // reference model at the design's width, and a second one at width 2
  logic [395:0] model_row_data [2];
  logic         model_row_valid [2];
  logic         model_row_cw_start [2];
  logic [1:0]   model_row_lanes [2];
  logic [2:0]   model_lane_lock [2];
  logic         model_aligned [2];
  logic [31:0]  model_prdata [2];
  logic         model_pready [2];
  logic         model_pslverr [2];
  logic [7:0]   model_scan_out [2];
  logic         model_flush [2];
  int unsigned  model_flush_count [2];
  logic [1:0]   model_carry [2];
  int unsigned  model_row_epoch [2];
  logic         model_row_backlog [2];
  logic [20:0]  model_window_count [2];
  logic [2:0]   model_wrong_marker [2];
  logic [4:0]   model_protocol [2];

  for (genvar m = 0; m < 2; m++) begin : g_model
    lane_aggregator_model #(
      .CROSSBAR_BLOCKS (m == 0 ? CROSSBAR_BLOCKS : 2)
    ) u_model (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .rx_lane0_data    (rx_data[0]),
      .rx_lane0_valid   (rx_valid[0]),
      .rx_lane1_data    (rx_data[1]),
      .rx_lane1_valid   (rx_valid[1]),
      .rx_lane2_data    (rx_data[2]),
      .rx_lane2_valid   (rx_valid[2]),
      .row_data         (model_row_data[m]),
      .row_valid        (model_row_valid[m]),
      .row_cw_start     (model_row_cw_start[m]),
      .row_lanes        (model_row_lanes[m]),
      .st_lane_lock     (model_lane_lock[m]),
      .st_aligned       (model_aligned[m]),
      .apb_pclk         (apb_pclk),
      .apb_presetn      (apb_presetn),
      .apb_psel         (apb_psel),
      .apb_penable      (apb_penable),
      .apb_pwrite       (apb_pwrite),
      .apb_paddr        (apb_paddr),
      .apb_pwdata       (apb_pwdata),
      .apb_pstrb        (apb_pstrb),
      .apb_pprot        (apb_pprot),
      .apb_prdata       (model_prdata[m]),
      .apb_pready       (model_pready[m]),
      .apb_pslverr      (model_pslverr[m]),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .scan_in          (scan_in),
      .scan_out         (model_scan_out[m]),
      .obs_flush        (model_flush[m]),
      .obs_flush_count  (model_flush_count[m]),
      .obs_carry        (model_carry[m]),
      .obs_row_epoch    (model_row_epoch[m]),
      .obs_row_backlog  (model_row_backlog[m]),
      .obs_window_count (model_window_count[m]),
      .obs_wrong_marker (model_wrong_marker[m]),
      .obs_protocol     (model_protocol[m])
    );
  end

  // reporting
  function automatic void report_error(input string message);
    errors++;
    $display("ERROR run %s cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
  endfunction

  // kept apart from report_error, which finish_run uses, because the
  // simulator's split code generation fails on the two calling each other
  function automatic void fail(input string message);
    report_error(message);
    if (errors >= max_errors && !finished)
      finish_run();
  endfunction

  function automatic void note(input string message);
    $display("note run %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // clocks
  real core_low_ns;
  real core_high_ns;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    core_low_ns  = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_high_ns = period_ns - core_low_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #3.7;
    forever #5 apb_pclk = !apb_pclk;
  end

  initial cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // transmitter
  phy_mode_t    phy_mode;
  int           tx_lanes;
  int           tx_next_lanes;
  int           tx_period_rows;
  int           tx_row;
  logic [7:0]   tx_seq;
  int           tx_period;
  int unsigned  tx_tag;
  logic [57:0]  scrambler [3];
  logic [131:0] lane_blocks [3][0:1023];
  int           lane_blocks_head [3];
  int           lane_blocks_size [3];
  longint       lane_bits_pushed [3];
  longint       lane_bits_sent [3];
  logic [263:0] lane_buffer [3];
  int           lane_buffer_bits [3];
  longint       marker_end [3][0:63];
  int           marker_period [3][0:63];
  int           markers_head [3];
  int           markers_size [3];
  int           line_phase [3];
  int           lane_start_cycle [3];
  int           lane_offset [3];
  bit           lane2_garbage;
  bit           lane2_clean_start;
  int           lane2_start_period;
  bit           cross_lanes;
  bit           all_bad_headers;
  int           bad_headers_left [3];
  bit           drop_marker [3];
  int           marker_lane_override [3];
  int           marker_seq_offset [3];
  bit           extra_marker [3];
  bit           false_after_drop [3];
  bit           false_pending [3];
  bit           false_in_last_row [3];
  int           lane_marker_period [3];

  // transmitted stream, by tag
  logic [131:0] sent_block [int unsigned];
  int           sent_period [int unsigned];
  int           sent_stream [int unsigned];
  int           period_lanes [int];
  int           period_blocks [int];
  int           marker_arrivals [int];
  int           marker_time [int];

  function automatic logic [3:0] bad_header_code();
    logic [3:0] code;
    do code = 4'($urandom); while (code == HEADER_DATA || code == HEADER_CONTROL);
    return code;
  endfunction

  function automatic logic [127:0] scramble(input int lane, input logic [127:0] payload);
    logic [127:0] scrambled;
    for (int i = 0; i < 128; i++) begin
      scrambled[i] = payload[i] ^ scrambler[lane][38] ^ scrambler[lane][57];
      scrambler[lane] = {scrambler[lane][56:0], scrambled[i]};
    end
    return scrambled;
  endfunction

  // blocks and markers wait in rings per lane: verilator 5.046 corrupts elements of arrays of queues
  function automatic void push_block(input int lane, input logic [131:0] block,
                                     input bit is_marker, input int period);
    logic [127:0] scrambled;
    scrambled = scramble(lane, block[131:4]);
    lane_blocks[lane][(lane_blocks_head[lane] + lane_blocks_size[lane]) % 1024] = {scrambled, block[3:0]};
    lane_blocks_size[lane]++;
    if (lane_blocks_size[lane] > 1024)
      fail($sformatf("transmitter of lane %0d holds more than 1024 blocks", lane));
    lane_bits_pushed[lane] += 132;
    if (is_marker) begin
      marker_end[lane][(markers_head[lane] + markers_size[lane]) % 64] = lane_bits_pushed[lane];
      marker_period[lane][(markers_head[lane] + markers_size[lane]) % 64] = period;
      markers_size[lane]++;
    end
  endfunction

  function automatic logic [131:0] pattern_block(input int lane, input logic [7:0] number);
    logic [127:0] payload;
    payload = '0;
    payload[63:0]  = MARKER_PATTERN;
    payload[71:64] = 8'(lane);
    payload[79:72] = number;
    return {payload, HEADER_CONTROL};
  endfunction

  function automatic logic [131:0] marker_block(input int lane);
    logic [131:0] block;
    block = pattern_block(marker_lane_override[lane] >= 0 ? marker_lane_override[lane] : lane,
                          tx_seq + 8'(marker_seq_offset[lane]));
    marker_lane_override[lane] = -1;
    marker_seq_offset[lane] = 0;
    return block;
  endfunction

  function automatic void start_lane(input int lane, input int offset);
    lane_buffer[lane] = '0;
    for (int i = 0; i < offset; i++)
      lane_buffer[lane][i] = 1'($urandom);
    lane_buffer_bits[lane] = offset;
    lane_blocks_head[lane] = 0;
    lane_blocks_size[lane] = 0;
    markers_head[lane] = 0;
    markers_size[lane] = 0;
    lane_bits_pushed[lane] = offset;
    lane_bits_sent[lane] = 0;
    scrambler[lane] = {$urandom, $urandom};
  endfunction

  function automatic void generate_row();
    if (tx_row < 0) begin
      if (tx_next_lanes == 3 && tx_lanes == 2) begin
        start_lane(2, lane2_clean_start ? 0 : lane_offset[2]);
        if (lane2_clean_start)
          scrambler[2] = '0;
        lane2_clean_start  = 1'b0;
        lane2_start_period = tx_period + 1;
      end
      tx_lanes = tx_next_lanes;
      tx_period++;
      tx_seq++;
      period_lanes[tx_period]  = tx_lanes;
      period_blocks[tx_period] = tx_lanes * tx_period_rows;
      for (int l = 0; l < tx_lanes; l++) begin
        logic [131:0] block;
        block = marker_block(l);
        if (drop_marker[l]) begin
          drop_marker[l]      = 1'b0;
          false_pending[l]    = false_after_drop[l];
          false_after_drop[l] = 1'b0;
        end else begin
          push_block(l, block, 1'b1, tx_period);
        end
      end
      tx_row = 0;
    end else begin
      for (int j = 0; j < tx_lanes; j++) begin
        int           stream;
        int           lane;
        logic [127:0] payload;
        logic [3:0]   header;
        stream = tx_lanes * tx_row + j;
        lane = (j + tx_row) % tx_lanes;
        // data blocks that match the marker pattern: after a lost marker with its number,
        // in the last row of a period with the number after the next
        if (false_pending[lane] || (false_in_last_row[lane] && tx_row == tx_period_rows - 1)) begin
          push_block(lane, pattern_block(lane, false_pending[lane] ? tx_seq : tx_seq + 8'd2), 1'b0, tx_period);
          false_pending[lane]     = 1'b0;
          false_in_last_row[lane] = 1'b0;
          continue;
        end
        tx_tag++;
        payload = {$urandom, $urandom, $urandom, tx_tag};
        header = HEADER_DATA;
        if (all_bad_headers || bad_headers_left[lane] > 0) begin
          header = bad_header_code();
          if (bad_headers_left[lane] > 0)
            bad_headers_left[lane]--;
        end
        sent_block[tx_tag]  = {payload, header};
        sent_period[tx_tag] = tx_period;
        sent_stream[tx_tag] = stream;
        push_block(lane, {payload, header}, 1'b0, tx_period);
        // a marker right before the real one would only be overwritten by it
        if (extra_marker[lane] && tx_row < tx_period_rows - 1) begin
          extra_marker[lane] = 1'b0;
          push_block(lane, marker_block(lane), 1'b0, tx_period);
        end
      end
      tx_row++;
      if (tx_row == tx_period_rows)
        tx_row = -1;
    end
  endfunction

  function automatic bit lane_valid(input int lane);
    if (phy_mode == PHY_OFF || cycle < lane_start_cycle[lane])
      return 1'b0;
    if (phy_mode == PHY_PEAK)
      return 1'b1;
    line_phase[lane] += 4125;
    if (line_phase[lane] >= 6800) begin
      line_phase[lane] -= 6800;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void record_markers(input int lane);
    while (markers_size[lane] > 0 && marker_end[lane][markers_head[lane]] <= lane_bits_sent[lane]) begin
      int period;
      period = marker_period[lane][markers_head[lane]];
      lane_marker_period[lane] = period;
      markers_head[lane] = (markers_head[lane] + 1) % 64;
      markers_size[lane]--;
      if (!marker_arrivals.exists(period)) begin
        marker_arrivals[period] = 0;
        marker_time[period] = 0;
      end
      marker_arrivals[period]++;
      if (cycle + 1 > marker_time[period])
        marker_time[period] = cycle + 1;
    end
  endfunction

  logic [63:0] tx_word [3];
  logic [2:0]  tx_valid;

  always @(negedge core_clk) begin
    for (int l = 0; l < 3; l++) begin
      bit           valid;
      logic [131:0] next_block;
      valid = lane_valid(l);
      tx_word[l] = {$urandom, $urandom};
      if (valid && l == 2 && tx_lanes == 2 && lane_blocks_size[2] == 0 && lane_buffer_bits[2] < 64) begin
        valid = lane2_garbage;
      end else if (valid) begin
        while (lane_buffer_bits[l] < 64) begin
          if (lane_blocks_size[l] == 0)
            generate_row();
          if (lane_blocks_size[l] == 0)
            break;
          next_block = lane_blocks[l][lane_blocks_head[l]];
          lane_blocks_head[l] = (lane_blocks_head[l] + 1) % 1024;
          lane_blocks_size[l]--;
          lane_buffer[l] = lane_buffer[l] | (264'(next_block) << lane_buffer_bits[l]);
          lane_buffer_bits[l] += 132;
        end
        if (lane_buffer_bits[l] < 64) begin
          valid = 1'b0;
        end else begin
          tx_word[l] = lane_buffer[l][63:0];
          lane_buffer[l] >>= 64;
          lane_buffer_bits[l] -= 64;
          lane_bits_sent[l] += 64;
          record_markers(l);
        end
      end
      tx_valid[l] = valid;
    end
    for (int l = 0; l < 3; l++) begin
      int source;
      source = (cross_lanes && l < 2) ? 1 - l : l;
      rx_data[l]  = tx_word[source];
      rx_valid[l] = tx_valid[source];
    end
  end

  // transmitter set-up; lanes 0 and 1 share offset and phase so that crossing them keeps the boundary
  task automatic transmitter_start(input int lanes, input int period_field, input phy_mode_t mode,
                                   input int skew1_cycles, input int skew2_cycles);
    phy_mode       = mode;
    tx_lanes       = lanes;
    tx_next_lanes  = lanes;
    tx_period_rows = 6 * (period_field + 1);
    tx_row         = -1;
    tx_seq         = 8'($urandom);
    tx_period      = 0;
    for (int l = 0; l < 3; l++) begin
      lane_offset[l]          = $urandom_range(131, 0);
      line_phase[l]           = $urandom_range(6799, 0);
      bad_headers_left[l]     = 0;
      drop_marker[l]          = 1'b0;
      marker_lane_override[l] = -1;
      marker_seq_offset[l]    = 0;
      extra_marker[l]         = 1'b0;
      false_after_drop[l]     = 1'b0;
      false_pending[l]        = 1'b0;
      false_in_last_row[l]    = 1'b0;
      lane_marker_period[l]   = 0;
    end
    lane_offset[1] = lane_offset[0];
    line_phase[1]  = line_phase[0];
    lane_start_cycle[0] = cycle + 4;
    lane_start_cycle[1] = cycle + 4 + skew1_cycles;
    lane_start_cycle[2] = cycle + 4 + skew2_cycles;
    for (int l = 0; l < 3; l++)
      start_lane(l, lane_offset[l]);
  endtask

  // pass bits of one lane without sending them, as a PHY slip would
  task automatic slip_lane(input int lane, input int bits);
    lane_buffer[lane] >>= bits;
    lane_buffer_bits[lane] -= bits;
    lane_bits_sent[lane] += bits;
    if (lane_buffer_bits[lane] < 0) begin
      lane_buffer[lane] = '0;
      lane_buffer_bits[lane] = 0;
    end
  endtask

  // apb master; the model's slice sees the same pins and answers on its own
  logic [31:0] response_data [$];
  logic        response_error [$];
  logic [31:0] width2_response_data [$];
  int          apb_cycle;
  int          apb_timing_notes;
  int          dut_ready_cycle;
  int          model_ready_cycle;

  initial apb_cycle = 0;
  always @(posedge apb_pclk) apb_cycle <= apb_cycle + 1;

  always @(negedge apb_pclk) begin
    if (model_pready[0] === 1'b1) begin
      response_data.push_back(model_prdata[0]);
      response_error.push_back(model_pslverr[0]);
      model_ready_cycle = apb_cycle;
    end
    if (model_pready[1] === 1'b1)
      width2_response_data.push_back(model_prdata[1]);
  end

  task automatic forget_responses();
    response_data.delete();
    response_error.delete();
    width2_response_data.delete();
  endtask

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;
  endtask

  // lenient: the transfer overlaps a reset, where the outcome depends on which side sees what first
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, input bit lenient,
                              output logic [31:0] rdata, output logic error, output bit completed);
    int waited;
    completed = 1'b0;
    rdata = '0;
    error = 1'b0;
    @(posedge apb_pclk);
    #1;
    if (!apb_presetn)
      return;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    apb_pstrb   = write ? strobe : 4'b0;
    apb_pprot   = 3'($urandom);
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_pclk);
      if (!apb_presetn)
        break;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        dut_ready_cycle = apb_cycle;
        break;
      end
      if (++waited > 200) begin
        fail($sformatf("apb transfer at 0x%03h did not complete", address));
        break;
      end
    end
    @(posedge apb_pclk);
    #1;
    apb_idle();
    if (!completed)
      return;

    waited = 0;
    while (response_data.size() == 0 && waited < 30) begin
      @(negedge apb_pclk);
      waited++;
    end
    if (response_data.size() == 0) begin
      fail($sformatf("model gave no response to the transfer at 0x%03h", address));
      return;
    end
    begin
      logic [31:0] expected;
      logic        expected_error;
      expected = response_data.pop_front();
      expected_error = response_error.pop_front();
      if (dut_ready_cycle != model_ready_cycle)
        apb_timing_notes++;
      if (lenient) begin
        if (error && !write && rdata !== 32'b0)
          fail($sformatf("read of 0x%03h ended with pslverr but data 0x%08h", address, rdata));
        else if (!error && !expected_error && !write && rdata !== expected)
          fail($sformatf("read of 0x%03h: expected 0x%08h, got 0x%08h", address, expected, rdata));
        else if (error != expected_error)
          note($sformatf("transfer at 0x%03h overlapping a reset: pslverr %0d, model %0d",
                         address, error, expected_error));
      end else begin
        if (error !== expected_error)
          fail($sformatf("transfer at 0x%03h: expected pslverr %0d, got %0d", address, expected_error, error));
        else if (!write && rdata !== expected)
          fail($sformatf("read of 0x%03h: expected 0x%08h, got 0x%08h", address, expected, rdata));
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value,
                                input logic [3:0] strobe = 4'hF);
    logic [31:0] rdata;
    logic        error;
    bit          completed;
    apb_transfer(1'b1, address, value, strobe, 1'b0, rdata, error, completed);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    bit   completed;
    apb_transfer(1'b0, address, '0, '0, 1'b0, value, error, completed);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h: expected 0x%08h, got 0x%08h", address, expected & mask, value & mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address);
    logic [31:0] rdata;
    logic        error;
    bit          completed;
    apb_transfer(write, address, 32'hFFFF_FFFF, 4'hF, 1'b0, rdata, error, completed);
    if (completed && !error)
      fail($sformatf("access to 0x%03h ended without pslverr", address));
  endtask

  function automatic logic [11:0] counter_address(input int lane, input int counter);
    return 12'h100 + 12'(32 * lane + 4 * counter);
  endfunction

  task automatic read_all_counters();
    logic [31:0] value;
    read_register(REALIGN_COUNT, value);
    for (int l = 0; l < 3; l++)
      for (int c = 0; c < 5; c++)
        read_register(counter_address(l, c), value);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    read_register(CTRL, value);
    read_register(LOCK_CFG, value);
    read_register(MARKER_CFG, value);
    read_register(INJECT, value);
    read_register(STATUS, value);
    read_register(SKEW, value);
    read_all_counters();
  endtask

  // row checks
  int          stream_last_period [2];
  int          stream_last_block [2];
  int unsigned stream_last_epoch [2];
  bit          stream_started [2];
  int          rows_delivered [2];
  int          latency_of [int];
  int          dut_rows;
  bit          stream_check_paused;
  int unsigned stream_check_epoch [2];
  int          stream_first_period [2];

  function automatic void check_stream(input int id, input logic [395:0] data, input logic cw_start,
                                       input logic [1:0] lanes, input int unsigned epoch);
    int unsigned tag [3];
    int          period [3];
    int          stream [3];
    string       who;
    who = id == 0 ? "row" : "width-2 model row";
    for (int k = 0; k < 3; k++) begin
      logic [131:0] block;
      block = data[132*k +: 132];
      tag[k] = block[35:4];
      if (!sent_block.exists(tag[k])) begin
        fail($sformatf("%s block %0d is not a transmitted block (%h)", who, k, block));
        return;
      end
      if (sent_block[tag[k]] !== block) begin
        fail($sformatf("%s block %0d, stream block %0d/%0d: expected %h, got %h", who, k,
                       sent_period[tag[k]], sent_stream[tag[k]], sent_block[tag[k]], block));
        return;
      end
      period[k] = sent_period[tag[k]];
      stream[k] = sent_stream[tag[k]];
    end
    if (period[1] != period[0] || period[2] != period[0]
        || stream[1] != stream[0] + 1 || stream[2] != stream[0] + 2 || stream[0] % 3 != 0)
      fail($sformatf("%s holds stream blocks %0d/%0d, %0d/%0d, %0d/%0d out of order", who,
                     period[0], stream[0], period[1], stream[1], period[2], stream[2]));
    if (cw_start !== (stream[0] % 6 == 0))
      fail($sformatf("%s at stream block %0d: row_cw_start %b", who, stream[0], cw_start));
    if (int'(lanes) != period_lanes[period[0]])
      fail($sformatf("%s: row_lanes %0d in a %0d-lane period", who, lanes, period_lanes[period[0]]));
    if (stream_started[id] && epoch == stream_last_epoch[id]) begin
      int next_period;
      int next_block;
      next_period = stream_last_period[id];
      next_block  = stream_last_block[id] + 3;
      if (next_block >= period_blocks[next_period]) begin
        next_period++;
        next_block = 0;
      end
      if (period[0] != next_period || stream[0] != next_block)
        fail($sformatf("%s: expected stream block %0d/%0d, got %0d/%0d", who,
                       next_period, next_block, period[0], stream[0]));
    end else begin
      stream_first_period[id] = period[0];
      if (stream[0] != 0)
        fail($sformatf("%s: first row after alignment starts at stream block %0d", who, stream[0]));
      if (stream_started[id] && period[0] <= stream_last_period[id])
        fail($sformatf("%s: period %0d repeated after realignment", who, period[0]));
    end
    if (id == 0 && stream[0] == 0 && marker_arrivals.exists(period[0])
        && marker_arrivals[period[0]] == period_lanes[period[0]])
      latency_of[period[0]] = cycle - marker_time[period[0]];
    stream_started[id]     = 1'b1;
    stream_last_period[id] = period[0];
    stream_last_block[id]  = stream[0];
    stream_last_epoch[id]  = epoch;
    rows_delivered[id]++;
  endfunction

  // rows that the stream check does not cover: 0 in order, 1 blocks of different periods,
  // 2 blocks of one period out of order, 3 a block that was never sent
  int row_shapes [4];

  function automatic int row_shape(input logic [395:0] data);
    int unsigned tag [3];
    for (int k = 0; k < 3; k++) begin
      tag[k] = data[132*k + 4 +: 32];
      if (!sent_block.exists(tag[k]) || sent_block[tag[k]] !== data[132*k +: 132])
        return 3;
    end
    if (sent_period[tag[1]] != sent_period[tag[0]] || sent_period[tag[2]] != sent_period[tag[0]])
      return 1;
    if (sent_stream[tag[1]] != sent_stream[tag[0]] + 1 || sent_stream[tag[2]] != sent_stream[tag[0]] + 2)
      return 2;
    return 0;
  endfunction

  // latency measured on the design's own rows
  int dut_latency_of [int];

  function automatic void dut_latency(input logic [395:0] data);
    int unsigned tag;
    tag = data[35:4];
    if (sent_block.exists(tag) && sent_stream[tag] == 0 && marker_arrivals.exists(sent_period[tag])
        && marker_arrivals[sent_period[tag]] == period_lanes[sent_period[tag]])
      dut_latency_of[sent_period[tag]] = cycle - marker_time[sent_period[tag]];
  endfunction

  // drain windows
  bit  drain_open;
  int  drain_first [2];
  int  drain_last [2];
  int  drain_rows [2];
  bit  drain_closed [2];
  bit  carry_seen [3];

  // a mismatch is reported where it starts, so that held outputs do not repeat it every cycle
  bit mismatch [7];

  // protocol cases that the model reached, by the bits of obs_protocol
  int protocol_cases [5];

  function automatic void compare_output(input int index, input string name, input logic [395:0] expected,
                                         input logic [395:0] got);
    if (got !== expected) begin
      if (!mismatch[index])
        fail($sformatf("%s: expected %0h, got %0h", name, expected, got));
      mismatch[index] = 1'b1;
    end else begin
      mismatch[index] = 1'b0;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      compare_output(0, "row_valid", 396'(model_row_valid[0]), 396'(row_valid));
      compare_output(1, "row_data", model_row_data[0], row_data);
      compare_output(2, "row_cw_start", 396'(model_row_cw_start[0]), 396'(row_cw_start));
      compare_output(3, "row_lanes", 396'(model_row_lanes[0]), 396'(row_lanes));
      compare_output(4, "st_lane_lock", 396'(model_lane_lock[0]), 396'(st_lane_lock));
      compare_output(5, "st_aligned", 396'(model_aligned[0]), 396'(st_aligned));
      if (scan_mode !== 1'b1)
        compare_output(6, "scan_out", 396'(0), 396'(scan_out));
      if (row_valid === 1'b1) begin
        dut_rows++;
        if (!stream_check_paused && model_row_epoch[0] >= stream_check_epoch[0])
          dut_latency(row_data);
      end
      for (int m = 0; m < 2; m++)
        if (model_row_valid[m]) begin
          if (stream_check_paused || model_row_epoch[m] < stream_check_epoch[m]) begin
            stream_started[m] = 1'b0;
            if (m == 0)
              row_shapes[row_shape(model_row_data[m])]++;
          end else
            check_stream(m, model_row_data[m], model_row_cw_start[m], model_row_lanes[m], model_row_epoch[m]);
          if (drain_open && !drain_closed[m]) begin
            if (model_row_backlog[m]) begin
              if (drain_rows[m] == 0)
                drain_first[m] = cycle;
              drain_last[m] = cycle;
              drain_rows[m]++;
            end else if (drain_rows[m] > 0) begin
              drain_closed[m] = 1'b1;
            end
          end
        end
      if (model_flush[0])
        carry_seen[model_carry[0]] = 1'b1;
      for (int c = 0; c < 5; c++)
        if (model_protocol[0][c])
          protocol_cases[c]++;
    end
  end

  // apb reset: nothing completes while the slice is held in reset. Outside scan mode
  // that is from the fourth edge after apb_presetn falls, as the synchronized reset
  // asserts two or three edges after the fall, to the fourth edge after it rises.
  int apb_fall_edges;
  int apb_rise_edges;
  bit apb_slice_reset;

  always @(negedge apb_presetn) apb_fall_edges = 0;
  always @(posedge apb_presetn) apb_rise_edges = 0;

  always @(posedge apb_pclk) begin
    apb_fall_edges++;
    apb_rise_edges++;
    apb_slice_reset <= scan_mode ? !apb_presetn
                                 : apb_fall_edges >= 4 && (!apb_presetn || apb_rise_edges <= 4);
  end

  always @(negedge apb_pclk)
    if (checking && apb_slice_reset && apb_pready !== 1'b0)
      fail("apb_pready high while the slice is held in apb reset");

  // resets and waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_all();
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    apb_idle();
    wait_cycles(12);
    repeat (2) @(posedge apb_pclk);
    #2.3;
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    wait_cycles(4);
    checking = 1'b1;
  endtask

  task automatic wait_aligned(input int limit, input string what);
    int waited;
    waited = 0;
    while (st_aligned !== 1'b1 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (st_aligned !== 1'b1)
      fail($sformatf("no alignment within %0d cycles (%s)", limit, what));
  endtask

  task automatic wait_unaligned(input int limit, input string what);
    int waited;
    waited = 0;
    while (st_aligned !== 1'b0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (st_aligned !== 1'b0)
      fail($sformatf("no realignment within %0d cycles (%s)", limit, what));
  endtask

  task automatic wait_rows(input int count, input int limit, input string what);
    int start;
    int waited;
    start = dut_rows;
    waited = 0;
    while (dut_rows - start < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (dut_rows - start < count)
      fail($sformatf("only %0d of %0d rows within %0d cycles (%s)", dut_rows - start, count, limit, what));
  endtask

  // start a burst of bad headers early in a lock window of the given lane
  task automatic bad_headers_in_window(input int lane, input int count);
    int waited;
    waited = 0;
    while (model_window_count[0][7*lane +: 7] > 2 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    bad_headers_left[lane] = count;
  endtask

  // the lane's PHY sends nothing for a while, which moves its skew
  task automatic pause_lane(input int lane, input int cycles);
    lane_start_cycle[lane] = cycle + cycles;
  endtask

  task automatic wait_marker_sent(input int lane, input int period, input string what);
    int waited;
    waited = 0;
    while (lane_marker_period[lane] < period && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (lane_marker_period[lane] < period)
      fail($sformatf("marker of period %0d not sent on lane %0d (%s)", period, lane, what));
  endtask

  // lane 0 has just sent this period's marker, and the next marker row is not yet made
  task automatic wait_period_start(output int period);
    wait_marker_sent(0, lane_marker_period[0] + 1, "start of a period");
    period = lane_marker_period[0];
  endtask

  task automatic resume_stream_check();
    for (int m = 0; m < 2; m++)
      stream_check_epoch[m] = model_flush_count[m];
    stream_check_paused = 1'b0;
  endtask

  task automatic set_core_period(input real period);
    core_low_ns  = $floor(period * 500.0 + 0.5) / 1000.0;
    core_high_ns = period - core_low_ns;
  endtask

  // core_rst_n low across the next core clock edge only, which scan_mode passes straight to the registers
  task automatic core_reset_one_edge();
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  function automatic real gbps(input int rows, input int cycles);
    return rows * 384.0 / (cycles * period_ns);
  endfunction

  task automatic measure_drain(input int limit, output real rate, output real width2_rate);
    for (int m = 0; m < 2; m++) begin
      drain_rows[m] = 0;
      drain_closed[m] = 1'b0;
    end
    drain_open = 1'b1;
    for (int i = 0; i < limit && !(drain_closed[0] && drain_closed[1]); i++)
      @(negedge core_clk);
    drain_open = 1'b0;
    rate = drain_rows[0] > 1 ? gbps(drain_rows[0], drain_last[0] - drain_first[0] + 1) : 0.0;
    width2_rate = drain_rows[1] > 1 ? gbps(drain_rows[1], drain_last[1] - drain_first[1] + 1) : 0.0;
  endtask

  // accesses outside the map
  logic [11:0] bad_addresses [] = '{12'h018, 12'h01C, 12'h024, 12'h0FC, 12'h114, 12'h11C,
                                    12'h134, 12'h154, 12'h160, 12'hFFC, 12'h002, 12'h103};

  // runs
  task automatic run_workload();
    int   start_cycle;
    int   start_rows;
    real  row_rate;
    real  drain_rate;
    real  width2_rate;
    logic [31:0] value;
    transmitter_start(3, 3, PHY_LINE, $urandom_range(40, 0), $urandom_range(40, 0));
    reset_all();
    write_register(MARKER_CFG, 32'd3);
    wait_aligned(4000, "initial lock");
    wait_rows(50, 1000, "first rows");

    $display("FIGURE power_start_ns %0d", longint'($realtime));
    wait_cycles(3000);
    $display("FIGURE power_end_ns %0d", longint'($realtime));

    phy_mode = PHY_PEAK;
    wait_cycles(300);
    start_cycle = cycle;
    start_rows = dut_rows;
    wait_cycles(1500);
    row_rate = gbps(dut_rows - start_rows, cycle - start_cycle);
    $display("FIGURE row_gbps %0.1f", row_rate);
    if (row_rate < 120.0)
      fail($sformatf("row rate %0.1f Gbps at the PHY peak is below 120", row_rate));

    write_register(CTRL, 32'h2);
    wait_cycles(600);
    write_register(CTRL, 32'h3);
    measure_drain(3000, drain_rate, width2_rate);
    $display("FIGURE drain_gbps %0.1f", drain_rate);
    note($sformatf("drain over %0d rows; width-2 model drains at %0.1f Gbps over %0d rows",
                   drain_rows[0], width2_rate, drain_rows[1]));
    if (CROSSBAR_BLOCKS == 3 && drain_rows[0] != drain_last[0] - drain_first[0] + 1)
      fail($sformatf("backlogged rows %0d over %0d cycles: not one take a cycle",
                     drain_rows[0], drain_last[0] - drain_first[0] + 1));
    if (drain_rate < 272.0)
      fail($sformatf("drain rate %0.1f Gbps is below 272", drain_rate));
    if (width2_rate < 268.0)
      fail($sformatf("width-2 model drain rate %0.1f Gbps is below 272", width2_rate));

    phy_mode = PHY_LINE;
    wait_rows(40, 1000, "after the drain");
    read_all_registers();
    for (int l = 0; l < 3; l++)
      expect_register(counter_address(l, MARKER_FAULT), 32'd0);
    expect_register(REALIGN_COUNT, 32'd1);
    width2_marker_faults();
  endtask

  // the width-2 model answers the same reads; its marker counters must stay at zero too
  task automatic width2_marker_faults();
    width2_response_data.delete();
    for (int l = 0; l < 3; l++) begin
      logic [31:0] value;
      read_register(counter_address(l, MARKER_FAULT), value);
    end
    for (int l = 0; l < 3; l++) begin
      logic [31:0] value;
      value = width2_response_data.size() > 0 ? width2_response_data.pop_front() : 32'hFFFF_FFFF;
      if (value != 32'd0)
        fail($sformatf("width-2 model: MARKER_FAULT of lane %0d reads 0x%0h", l, value));
    end
  endtask

  task automatic run_two_lanes();
    real drain_rate;
    real width2_rate;
    int  attempts;
    transmitter_start(2, 1, PHY_LINE, $urandom_range(20, 0), 0);
    lane2_garbage = 1'b1;
    reset_all();
    write_register(CTRL, 32'h1);
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "two-lane lock");
    wait_rows(30, 1000, "two-lane rows");

    for (int c = 0; c < 3; c++)
      carry_seen[c] = 1'b0;
    attempts = 0;
    while (!(carry_seen[0] && carry_seen[1] && carry_seen[2]) && attempts < 16) begin
      wait_cycles($urandom_range(40, 1));
      write_register(CTRL, 32'h101);
      wait_aligned(1500, "realignment request");
      wait_rows(4, 600, "rows after realignment");
      attempts++;
    end
    if (!(carry_seen[0] && carry_seen[1] && carry_seen[2]))
      fail($sformatf("realignment did not meet every carry phase (%b%b%b)", carry_seen[2], carry_seen[1], carry_seen[0]));
    else
      note($sformatf("realigned at every carry phase in %0d requests", attempts));

    phy_mode = PHY_PEAK;
    wait_cycles(200);
    write_register(CTRL, 32'h0);
    wait_cycles(500);
    write_register(CTRL, 32'h1);
    measure_drain(3000, drain_rate, width2_rate);
    note($sformatf("two-lane drain %0.1f Gbps over %0d rows, width-2 model %0.1f Gbps",
                   drain_rate, drain_rows[0], width2_rate));
    if (drain_rate < 268.0 || width2_rate < 268.0)
      fail($sformatf("two-lane drain %0.1f / %0.1f Gbps, expected 272", drain_rate, width2_rate));
    phy_mode = PHY_LINE;
    wait_rows(20, 1000, "after the drain");
    read_all_registers();
    for (int c = 0; c < 5; c++)
      expect_register(counter_address(2, c), 32'd0);
  endtask

  task automatic run_lock_thresholds();
    logic [31:0] value;
    transmitter_start(3, 1, PHY_LINE, 120, 150);
    reset_all();
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(5000, "initial lock");
    wait_rows(20, 1000, "first rows");

    bad_headers_in_window(0, 15);
    wait_cycles(300);
    expect_register(counter_address(0, BAD_HEADER), 32'd15);
    expect_register(counter_address(0, LOCK_LOSS), 32'd0);
    if (st_aligned !== 1'b1)
      fail("15 bad headers in a window dropped alignment");

    bad_headers_in_window(0, 16);
    wait_unaligned(400, "16 bad headers on the leading lane");
    expect_register(counter_address(0, BAD_HEADER), 32'd31);
    expect_register(counter_address(0, LOCK_LOSS), 32'd1);
    wait_aligned(4000, "relock after 16 bad headers");
    wait_rows(20, 1000, "rows after relock");

    write_register(LOCK_CFG, 32'h0010_0408);
    expect_register(LOCK_CFG, 32'h0010_0408);
    bad_headers_in_window(1, 3);
    wait_cycles(200);
    expect_register(counter_address(1, LOCK_LOSS), 32'd0);
    bad_headers_in_window(1, 4);
    wait_unaligned(400, "4 bad headers with BAD = 4");
    expect_register(counter_address(1, LOCK_LOSS), 32'd1);
    wait_aligned(3000, "relock with GOOD = 8");
    wait_rows(10, 1000, "rows after relock");

    // hold the rows, so that the blocks between the slip and the lock loss are flushed
    write_register(CTRL, 32'h2);
    slip_lane(2, 5);
    wait_unaligned(800, "slip of five bits on lane 2");
    wait_aligned(4000, "relock after a slip");
    write_register(CTRL, 32'h3);
    wait_rows(10, 1000, "rows after a slip");
    expect_register(counter_address(2, LOCK_LOSS), 32'd1);

    write_register(LOCK_CFG, 32'h0000_0100);
    expect_register(LOCK_CFG, 32'h0000_0100);
    bad_headers_left[0] = 1;
    wait_unaligned(400, "one bad header with BAD = 1");
    wait_aligned(5000, "relock with GOOD = 0 (128)");
    wait_rows(10, 1000, "rows after relock");
    read_all_registers();
  endtask

  task automatic run_marker_faults();
    transmitter_start(3, 1, PHY_LINE, 0, $urandom_range(30, 0));
    reset_all();
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "initial lock");
    wait_rows(20, 1000, "first rows");

    drop_marker[1] = 1'b1;
    wait_unaligned(600, "lost marker on lane 1");
    wait_aligned(1500, "after a lost marker");
    wait_rows(10, 600, "rows after a lost marker");
    expect_register(counter_address(1, MARKER_FAULT), 32'd1);

    marker_lane_override[2] = 0;
    wait_unaligned(600, "wrong-lane marker on lane 2");
    wait_aligned(1500, "after a wrong-lane marker");
    wait_rows(10, 600, "rows after a wrong-lane marker");
    expect_register(counter_address(2, MARKER_FAULT), 32'd1);

    marker_seq_offset[0] = 3;
    wait_unaligned(600, "wrong sequence number on lane 0");
    wait_aligned(1500, "after a wrong sequence number");
    wait_rows(10, 600, "rows after a wrong sequence number");
    expect_register(counter_address(0, MARKER_FAULT), 32'd1);

    extra_marker[1] = 1'b1;
    wait_unaligned(600, "misplaced marker on lane 1");
    wait_aligned(1500, "after a misplaced marker");
    wait_rows(10, 600, "rows after a misplaced marker");
    expect_register(counter_address(1, MARKER_FAULT), 32'd2);

    write_register(CTRL, 32'h2);
    wait_cycles(20);
    cross_lanes = 1'b1;
    wait_cycles(400);
    if (st_aligned !== 1'b0)
      fail("aligned with lanes 0 and 1 crossed");
    cross_lanes = 1'b0;
    wait_cycles(150);
    wait_aligned(1500, "after uncrossing lanes 0 and 1");
    write_register(CTRL, 32'h3);
    wait_rows(20, 1000, "rows after uncrossing");
    read_all_registers();
  endtask

  task automatic run_marker_protocol();
    int  period;
    int  reached;
    int  shapes;
    real drain_rate;
    real width2_rate;
    transmitter_start(3, 3, PHY_LINE, 0, 0);
    reset_all();
    write_register(MARKER_CFG, 32'd3);
    wait_aligned(4000, "initial lock");
    wait_rows(30, 1000, "first rows");

    // numbers 128 apart in the search: lane 0's counts as newest and lane 1's head is
    // discarded, so the lanes align one period later
    wait_period_start(period);
    marker_seq_offset[1] = 128;
    for (int l = 0; l < 3; l++)
      wait_marker_sent(l, period, "before numbers 128 apart");
    reached = protocol_cases[0];
    write_register(CTRL, 32'h103);
    wait_aligned(1500, "after numbers 128 apart");
    wait_rows(20, 1000, "rows after numbers 128 apart");
    if (protocol_cases[0] == reached)
      fail("the search never held numbers 128 apart");
    if (stream_first_period[0] != period + 2)
      fail($sformatf("aligned on period %0d after numbers 128 apart in period %0d", stream_first_period[0], period + 1));

    // a false marker in a period's last row and then the true one, in the search: the true
    // marker replaces the pending number and the lanes align on its period
    wait_period_start(period);
    false_in_last_row[0] = 1'b1;
    for (int l = 0; l < 3; l++)
      wait_marker_sent(l, period, "before a second marker in the search");
    reached = protocol_cases[1];
    write_register(CTRL, 32'h103);
    wait_aligned(1500, "after a second marker in the search");
    wait_rows(20, 1000, "rows after a second marker in the search");
    if (protocol_cases[1] == reached)
      fail("no marker arrived while one was pending in the search");
    if (stream_first_period[0] != period + 1)
      fail($sformatf("aligned on period %0d, not on the true marker's period %0d", stream_first_period[0], period + 1));

    // the same while aligned: lane 1 is a block short at the marker row
    reached = protocol_cases[1];
    false_in_last_row[1] = 1'b1;
    wait_unaligned(1000, "second marker on lane 1 while aligned");
    wait_aligned(1500, "after a second marker while aligned");
    wait_rows(20, 1000, "rows after a second marker while aligned");
    if (protocol_cases[1] == reached)
      fail("no marker arrived while one was pending on lane 1");
    expect_register(counter_address(1, MARKER_FAULT), 32'd1);

    // a lost marker on lane 2 and a next block that matches the pattern with the expected
    // number: the checks pass, rows a block apart follow, and the next marker row faults
    stream_check_paused = 1'b1;
    shapes = row_shapes[2];
    drop_marker[2] = 1'b1;
    false_after_drop[2] = 1'b1;
    wait_unaligned(1500, "lost marker hidden on lane 2");
    wait_aligned(1500, "after a hidden lost marker");
    resume_stream_check();
    wait_rows(20, 1000, "rows after a hidden lost marker");
    note($sformatf("%0d rows a block apart before the marker check", row_shapes[2] - shapes));
    if (row_shapes[2] == shapes)
      fail("no rows a block apart after a hidden lost marker");
    expect_register(counter_address(2, MARKER_FAULT), 32'd1);

    // realignments in a drain, where the cycle before each flush pops; one take a cycle after
    // them shows that every free-slot count came back to eight
    reached = protocol_cases[2];
    for (int i = 0; i < 3; i++) begin
      write_register(CTRL, 32'h2);
      wait_cycles(400);
      write_register(CTRL, 32'h3);
      write_register(CTRL, 32'h103);
      wait_aligned(1500, "after a realignment in a drain");
      wait_rows(10, 1000, "rows after a realignment in a drain");
    end
    note($sformatf("%0d flushes right after a pop", protocol_cases[2] - reached));
    if (protocol_cases[2] - reached < 3)
      fail("realignments in a drain did not follow a pop");
    write_register(CTRL, 32'h2);
    wait_cycles(600);
    write_register(CTRL, 32'h3);
    measure_drain(3000, drain_rate, width2_rate);
    note($sformatf("drain after the realignments %0.1f Gbps over %0d rows", drain_rate, drain_rows[0]));
    if (CROSSBAR_BLOCKS == 3 && (drain_rows[0] < 100 || drain_rows[0] != drain_last[0] - drain_first[0] + 1))
      fail($sformatf("backlogged rows %0d over %0d cycles after realignments in a drain: not one take a cycle",
                     drain_rows[0], drain_last[0] - drain_first[0] + 1));

    // a wrong number on lane 1's marker in the search, with lane 1 trailing by 60 cycles: the
    // flush falls between the markers of lanes 0 and 2 and that of lane 1, the lanes align on
    // markers of different periods, and the next marker check realigns
    pause_lane(1, 60);
    wait_cycles(200);
    wait_rows(20, 1000, "rows with lane 1 trailing");
    wait_period_start(period);
    marker_seq_offset[1] = 1;
    wait_marker_sent(0, period + 1, "before a wrong number in the search");
    wait_marker_sent(2, period + 1, "before a wrong number in the search");
    if (lane_marker_period[1] > period)
      fail("lane 1 does not trail lanes 0 and 2");
    stream_check_paused = 1'b1;
    shapes = row_shapes[1];
    write_register(CTRL, 32'h103);
    wait_aligned(1500, "on markers of different periods");
    wait_unaligned(1500, "marker check after a wrong number");
    wait_aligned(1500, "after a wrong number in the search");
    resume_stream_check();
    wait_rows(20, 1000, "rows after a wrong number in the search");
    note($sformatf("%0d rows paired blocks of different periods", row_shapes[1] - shapes));
    if (row_shapes[1] == shapes)
      fail("no rows paired blocks of different periods");
    expect_register(counter_address(0, MARKER_FAULT), 32'd0);
    expect_register(counter_address(1, MARKER_FAULT), 32'd2);
    read_all_registers();
  endtask

  task automatic run_skew_overflow();
    logic [31:0] value;
    int          skew0;
    int          reached;
    transmitter_start(3, 3, PHY_LINE, 820, 1630);
    reset_all();
    write_register(MARKER_CFG, 32'd3);
    wait_aligned(6000, "lock with skew near the FIFO depth");
    wait_rows(60, 1000, "rows with skew near the FIFO depth");
    read_register(SKEW, value);
    skew0 = int'(value[9:0]);
    note($sformatf("skew at alignment %0d, %0d, %0d blocks", value[9:0], value[19:10], value[29:20]));
    if (skew0 < 430 || skew0 > 512)
      fail($sformatf("lane 0 skew %0d is not near the FIFO depth", skew0));

    write_register(CTRL, 32'h2);
    wait_unaligned(1000, "overflow of the leading lane");
    write_register(CTRL, 32'h3);
    read_register(counter_address(0, OVERFLOW), value);
    if (value == 32'd0)
      fail("no overflow counted on the leading lane");
    expect_register(counter_address(1, OVERFLOW), 32'd0);
    wait_aligned(6000, "after an overflow");
    wait_rows(60, 1500, "rows after an overflow");
    read_all_registers();

    // lane 1 in the lead: lane 0 pauses until it trails lane 1, then a hold at the PHY peak
    pause_lane(0, 1200);
    wait_cycles(1300);
    phy_mode = PHY_PEAK;
    write_register(CTRL, 32'h2);
    wait_unaligned(2000, "overflow of lane 1");
    write_register(CTRL, 32'h3);
    read_register(counter_address(1, OVERFLOW), value);
    if (value == 32'd0)
      fail("no overflow counted on lane 1");
    wait_aligned(6000, "after an overflow of lane 1");
    wait_rows(60, 1500, "rows after an overflow of lane 1");

    // lane 2 in the lead. Its blocks come mostly two cycles apart at the peak, so one is at
    // the write side in the overflow's flush cycle, while the FIFO still counts full
    pause_lane(0, 570);
    pause_lane(1, 800);
    wait_cycles(900);
    reached = protocol_cases[3];
    for (int i = 0; i < 4 && protocol_cases[3] == reached; i++) begin
      write_register(CTRL, 32'h2);
      wait_unaligned(2000, "overflow of lane 2");
      wait_cycles(4);
      write_register(CTRL, 32'h3);
      wait_aligned(6000, "after an overflow of lane 2");
      wait_rows(60, 1500, "rows after an overflow of lane 2");
    end
    if (protocol_cases[3] == reached)
      fail("no lane 2 block met an overflow's flush");
    read_register(counter_address(2, OVERFLOW), value);
    if (value == 32'd0)
      fail("no overflow counted on lane 2");
    phy_mode = PHY_LINE;
    wait_rows(60, 1500, "rows at the line rate");
    read_all_registers();
  endtask

  task automatic run_lane_modes();
    int          restart_words;
    int          changes;
    int unsigned flushes;
    transmitter_start(2, 1, PHY_LINE, $urandom_range(30, 0), 0);
    reset_all();
    write_register(CTRL, 32'h1);
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "two-lane lock");
    wait_cycles(3000);
    wait_rows(10, 1000, "two-lane rows");

    write_register(CTRL, 32'h3);
    tx_next_lanes = 3;
    wait_aligned(5000, "change from two to three lanes");
    wait_rows(40, 1000, "three-lane rows");
    if (row_lanes !== 2'd3)
      fail("rows after the change to three lanes do not say three lanes");

    tx_next_lanes = 2;
    while (tx_lanes != 2)
      wait_cycles(1);
    wait_cycles(150);
    write_register(CTRL, 32'h1);
    wait_aligned(3000, "change from three to two lanes");
    wait_rows(40, 1000, "two-lane rows after the change");
    if (row_lanes !== 2'd2)
      fail("rows after the change to two lanes do not say two lanes");

    write_register(CTRL, 32'h3);
    tx_next_lanes = 3;
    wait_aligned(5000, "second change from two to three lanes");
    wait_rows(20, 1000, "three-lane rows");

    // three to two while a backlog drains, so that a take is possible in the cycle of the change.
    // the receiver then aligns to three-lane markers until the transmitter follows, so the
    // stream check rests until the realignment after that; the model comparison goes on.
    write_register(CTRL, 32'h2);
    wait_cycles(300);
    write_register(CTRL, 32'h3);
    stream_check_paused = 1'b1;
    tx_next_lanes = 2;
    write_register(CTRL, 32'h1);
    while (tx_lanes != 2)
      wait_cycles(1);
    wait_cycles(150);
    for (int m = 0; m < 2; m++)
      stream_check_epoch[m] = model_flush_count[m] + 1;
    stream_check_paused = 1'b0;
    write_register(CTRL, 32'h101);
    wait_aligned(3000, "two lanes after a change in a drain");
    wait_rows(40, 1000, "two-lane rows after a change in a drain");

    // two to three lanes with GOOD = 1, so that lane 2 locks on its first block and writes
    // it. That block is the marker, sent from bit 0 of the first word with the scrambler
    // cleared. Only a restart that clears the history left from the last three-lane
    // period descrambles it as a marker and aligns on its period.
    write_register(LOCK_CFG, 32'h0040_1001);
    lane2_clean_start = 1'b1;
    write_register(CTRL, 32'h3);
    tx_next_lanes = 3;
    wait_aligned(3000, "change to three lanes with lock on the first block");
    wait_rows(20, 1000, "three-lane rows after lock on the first block");
    if (stream_first_period[0] != lane2_start_period)
      fail($sformatf("aligned on period %0d, not on lane 2's first marker of period %0d",
                     stream_first_period[0], lane2_start_period));
    write_register(LOCK_CFG, 32'h0040_1040);
    read_all_registers();

    // three to two lanes and back while lane 2's transmitter goes on at three lanes, until a
    // valid lane 2 word falls in the restart cycle. Dropping that word or keeping it moves
    // lane 2's window by 64 bits, and with it the cycle in which lane 2 locks.
    stream_check_paused = 1'b1;
    restart_words = protocol_cases[4];
    changes = 0;
    while (protocol_cases[4] == restart_words && changes < 8) begin
      write_register(CTRL, 32'h1);
      wait_cycles($urandom_range(60, 20));
      flushes = model_flush_count[0];
      write_register(CTRL, 32'h3);
      changes++;
    end
    note($sformatf("%0d of %0d changes to three lanes met a valid lane 2 word in the restart cycle",
                   protocol_cases[4] - restart_words, changes));
    if (protocol_cases[4] == restart_words)
      fail("no valid lane 2 word in a restart cycle");
    while (model_flush_count[0] == flushes)
      @(negedge core_clk);
    resume_stream_check();
    wait_aligned(3000, "three lanes with lane 2 sending through the change");
    wait_rows(40, 1000, "three-lane rows after lane 2 sent through the change");
    if (st_lane_lock !== 3'b111)
      fail($sformatf("st_lane_lock %b after lane 2 sent through the change", st_lane_lock));
    read_all_registers();
  endtask

  task automatic core_reset_pulse(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic first_access_after(input logic [11:0] address);
    logic [31:0] rdata;
    logic        error;
    bit          completed;
    apb_transfer(1'b0, address, '0, '0, 1'b1, rdata, error, completed);
    if (!completed)
      fail($sformatf("access to 0x%03h after a reset did not complete", address));
  endtask

  task automatic run_core_reset();
    logic [31:0] rdata;
    logic        error;
    bit          completed;
    transmitter_start(3, 1, PHY_LINE, $urandom_range(30, 0), $urandom_range(30, 0));
    reset_all();
    write_register(MARKER_CFG, 32'd1);
    write_register(LOCK_CFG, 32'h0040_1020);
    wait_aligned(4000, "initial lock");
    wait_rows(20, 1000, "first rows");
    bad_headers_left[1] = 5;
    write_register(INJECT, 32'h102);
    write_register(CTRL, 32'h103);
    wait_aligned(1500, "after a realignment request");
    wait_rows(20, 1000, "rows rows_before the core reset");
    read_all_counters();

    // short core reset inside a write
    fork
      apb_transfer(1'b1, CTRL, 32'h0, 4'hF, 1'b1, rdata, error, completed);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #3.1;
        core_reset_pulse(2.5);
        @(posedge apb_pclk);
        #0.5;
      end
    join
    first_access_after(REALIGN_COUNT);
    read_all_registers();
    expect_register(CTRL, 32'h3);
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "lock after a short core reset");
    wait_rows(20, 1000, "rows after a short core reset");

    // long core reset in mid-traffic, with a transfer that starts inside it
    bad_headers_left[0] = 3;
    wait_cycles(100);
    read_all_counters();
    core_rst_n = 1'b0;
    // the core-reset flag is set within three core_clk and three apb_pclk edges
    wait_cycles(3);
    repeat (3) @(posedge apb_pclk);
    apb_transfer(1'b1, MARKER_CFG, 32'd7, 4'hF, 1'b0, rdata, error, completed);
    if (!(completed && error))
      fail("a transfer that starts during a core reset did not end with pslverr");
    @(posedge apb_pclk);
    #2.2;
    core_rst_n = 1'b1;
    first_access_after(MARKER_CFG);
    read_all_registers();
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "lock after a core reset");
    wait_rows(20, 1000, "rows after a core reset");
    read_all_counters();
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    apb_presetn = 1'b0;
    #(length_ns);
    apb_presetn = 1'b1;
  endtask

  task automatic run_apb_reset();
    logic [31:0] rdata;
    logic        error;
    bit          completed;
    transmitter_start(3, 1, PHY_LINE, $urandom_range(30, 0), $urandom_range(30, 0));
    reset_all();
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "initial lock");
    wait_rows(20, 1000, "first rows");
    bad_headers_left[2] = 4;
    wait_cycles(200);

    // alone, in mid-traffic
    @(posedge apb_pclk);
    #4.1;
    apb_reset_pulse(27.0);
    forget_responses();
    first_access_after(counter_address(2, BAD_HEADER));
    wait_rows(20, 1000, "rows across an apb reset");
    read_all_registers();

    // inside a counter clear that the core has seen. The reset falls in the setup phase,
    // because the slice takes it two or three edges late and would otherwise complete
    // the transfer.
    fork
      apb_transfer(1'b1, counter_address(2, BAD_HEADER), 32'h0, 4'h1, 1'b0, rdata, error, completed);
      begin
        @(posedge apb_pclk);
        #3.0;
        apb_reset_pulse(23.0);
      end
    join
    if (completed)
      fail("a transfer completed across an apb reset");
    forget_responses();
    first_access_after(counter_address(2, BAD_HEADER));
    expect_register(counter_address(2, BAD_HEADER), 32'd0);

    // inside a write that the core has not seen. At the nominal core clock the core takes
    // a new request before the reset reaches the slice, so the core clock is slowed here
    // to keep the last transfer's acknowledge high and the slice holding the write back.
    set_core_period(23.3);
    expect_register(LOCK_CFG, 32'h0040_1040);
    fork
      apb_transfer(1'b1, LOCK_CFG, 32'h0020_0810, 4'hF, 1'b0, rdata, error, completed);
      begin
        @(posedge apb_pclk);
        #3.0;
        apb_reset_pulse(31.0);
      end
    join
    if (completed)
      fail("a transfer completed across an apb reset");
    set_core_period(period_ns);
    forget_responses();
    first_access_after(LOCK_CFG);
    expect_register(LOCK_CFG, 32'h0040_1040);
    wait_rows(20, 1000, "rows after apb resets");
    read_all_registers();

    // a core clock slower than the apb clock: the core takes each request several apb edges
    // after the slice raised it, and the held access must not have changed by then
    set_core_period(23.3);
    for (int i = 0; i < 4; i++) begin
      expect_register(CTRL, 32'h3);
      expect_register(LOCK_CFG, 32'h0040_1040);
      write_register(INJECT, 32'h3);
      expect_register(MARKER_CFG, 32'd1);
      expect_register(INJECT, 32'h3);
      write_register(INJECT, 32'h0);
      expect_register(STATUS, 32'h17);
    end
    set_core_period(period_ns);
    wait_rows(20, 1000, "rows after a slow core clock");
    read_all_registers();
  endtask

  task automatic run_scan_mode();
    logic [31:0] rdata;
    logic        error;
    bit          completed;
    int          waited;
    scan_mode = 1'b1;
    transmitter_start(3, 1, PHY_LINE, $urandom_range(30, 0), $urandom_range(30, 0));
    reset_all();
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "initial lock");
    wait_rows(20, 1000, "first rows");
    write_register(CTRL, 32'h103);
    wait_aligned(1500, "after a realignment request");
    wait_rows(20, 1000, "rows after a realignment request");
    expect_register(REALIGN_COUNT, 32'd2);

    // a core reset of one clock edge with reads in flight
    core_reset_one_edge();
    first_access_after(REALIGN_COUNT);
    expect_register(REALIGN_COUNT, 32'd1);
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "lock after a one-edge core reset in traffic");
    wait_rows(20, 1000, "rows after a one-edge core reset in traffic");
    write_register(CTRL, 32'h103);
    wait_aligned(1500, "after a second realignment request");
    wait_rows(20, 1000, "rows after a second realignment request");
    expect_register(REALIGN_COUNT, 32'd2);

    // the same with every counter's clock gate closed: rows are held first until the head
    // queues are full, so that no event reaches a counter
    write_register(CTRL, 32'h2);
    wait_cycles(100);
    @(negedge core_clk);
    if (model_flush[0] !== 1'b0)
      fail("a flush is pending at the one-edge core reset");
    core_reset_one_edge();
    first_access_after(REALIGN_COUNT);
    expect_register(REALIGN_COUNT, 32'd1);
    expect_register(MARKER_CFG, 32'd39);
    read_all_registers();
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "lock after a one-edge core reset");
    wait_rows(20, 1000, "rows after a one-edge core reset");

    // the same edge as a wrong-lane marker on lane 1 reaches the write side
    write_register(CTRL, 32'h2);
    wait_cycles(100);
    marker_lane_override[1] = 0;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (model_wrong_marker[0][1] !== 1'b1 && waited < 1000);
    if (model_wrong_marker[0][1] !== 1'b1)
      fail("no wrong-lane marker reached lane 1's write side");
    core_reset_one_edge();
    first_access_after(counter_address(1, MARKER_FAULT));
    expect_register(counter_address(1, MARKER_FAULT), 32'd0);
    expect_register(REALIGN_COUNT, 32'd1);
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "lock after a reset on a wrong-lane marker");
    wait_rows(20, 1000, "rows after a reset on a wrong-lane marker");

    // an apb reset inside a transfer: the slice is held in reset and completes nothing
    fork
      apb_transfer(1'b1, LOCK_CFG, 32'h0040_1030, 4'hF, 1'b0, rdata, error, completed);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #2.0;
        apb_reset_pulse(41.0);
      end
    join
    if (completed)
      fail("a transfer completed across an apb reset in scan mode");
    forget_responses();
    first_access_after(LOCK_CFG);
    wait_rows(20, 1000, "rows after an apb reset in scan mode");
    read_all_registers();
  endtask

  task automatic run_registers_parity();
    logic [31:0] value;
    reset_all();
    expect_register(CTRL, 32'h3);
    expect_register(LOCK_CFG, 32'h0040_1040);
    expect_register(MARKER_CFG, 32'd39);
    expect_register(INJECT, 32'h0);
    expect_register(SKEW, 32'h0);

    // the lanes start only now, so that they cannot align on the reset period before
    // MARKER_CFG is written, which would realign once more at the first marker check
    transmitter_start(3, 1, PHY_LINE, $urandom_range(30, 0), $urandom_range(30, 0));
    write_register(MARKER_CFG, 32'd1);
    wait_aligned(4000, "initial lock");
    wait_rows(20, 1000, "first rows");
    expect_register(STATUS, 32'h17);

    foreach (bad_addresses[i]) begin
      expect_error(1'b0, bad_addresses[i]);
      expect_error(1'b1, bad_addresses[i]);
    end
    write_register(STATUS, 32'h0);
    write_register(SKEW, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h17);
    write_register(LOCK_CFG, 32'hFFFF_FFFF);
    expect_register(LOCK_CFG, 32'h007F_3F7F);
    write_register(LOCK_CFG, 32'h0000_1000, 4'b0010);
    expect_register(LOCK_CFG, 32'h007F_107F);
    write_register(LOCK_CFG, 32'h0040_0040, 4'b0101);
    expect_register(LOCK_CFG, 32'h0040_1040);
    write_register(MARKER_CFG, 32'hFFFF_FF01);
    expect_register(MARKER_CFG, 32'h1);
    write_register(CTRL, 32'h0, 4'b0000);
    expect_register(CTRL, 32'h3);

    for (int l = 0; l < 3; l++) begin
      int waited;
      write_register(INJECT, 32'h100 | l);
      waited = 0;
      do begin
        read_register(INJECT, value);
        waited++;
      end while (value[8] && waited < 20);
      if (value[8])
        fail($sformatf("INJECT.ARM for lane %0d did not clear", l));
      wait_cycles(150);
      expect_register(counter_address(l, PARITY_ERROR), 32'd1);
    end
    write_register(INJECT, 32'h103);
    wait_cycles(100);
    expect_register(INJECT, 32'h103);
    write_register(INJECT, 32'h101);
    wait_cycles(150);
    expect_register(INJECT, 32'h001);
    expect_register(counter_address(1, PARITY_ERROR), 32'd2);
    write_register(INJECT, 32'h100);
    write_register(INJECT, 32'h000);
    expect_register(INJECT, 32'h000);
    write_register(counter_address(1, PARITY_ERROR), 32'h0, 4'b0000);
    expect_register(counter_address(1, PARITY_ERROR), 32'd2);
    write_register(counter_address(1, PARITY_ERROR), 32'h0, 4'b1000);
    expect_register(counter_address(1, PARITY_ERROR), 32'd0);

    write_register(CTRL, 32'h103);
    wait_aligned(1500, "after a realignment request");
    expect_register(REALIGN_COUNT, 32'd2);
    write_register(REALIGN_COUNT, 32'h0);
    expect_register(REALIGN_COUNT, 32'd0);
    write_register(CTRL, 32'h2);
    wait_cycles(30);
    write_register(CTRL, 32'h3);
    wait_rows(20, 1000, "rows after a short hold");

    // realignment while a backlog drains, when a take is possible in every cycle
    write_register(CTRL, 32'h2);
    wait_cycles(400);
    write_register(CTRL, 32'h3);
    write_register(CTRL, 32'h103);
    wait_aligned(1500, "after a realignment request in a drain");
    wait_rows(20, 1000, "rows after a realignment in a drain");
    write_register(CTRL, 32'h2);
    wait_cycles(400);
    write_register(CTRL, 32'h3);
    bad_headers_left[0] = 40;
    wait_unaligned(400, "lock loss in a drain");
    wait_aligned(4000, "after a lock loss in a drain");
    wait_rows(20, 1000, "rows after a lock loss in a drain");
    read_all_registers();
  endtask

  task automatic run_counter_saturation();
    logic [31:0] value;
    transmitter_start(3, 39, PHY_PEAK, $urandom_range(10, 0), $urandom_range(10, 0));
    reset_all();
    wait_aligned(4000, "initial lock");
    wait_rows(20, 1000, "first rows");
    // one header a window and two bad ones to drop lock: every bad header counts and none drops it
    write_register(LOCK_CFG, 32'h0001_0201);
    all_bad_headers = 1'b1;
    wait_cycles(138000);
    for (int l = 0; l < 3; l++)
      expect_register(counter_address(l, BAD_HEADER), 32'hFFFF);
    write_register(counter_address(0, BAD_HEADER), 32'h0);
    wait_cycles(50);
    read_register(counter_address(0, BAD_HEADER), value);
    if (value == 32'h0 || value > 32'd100)
      fail($sformatf("BAD_HEADER_0 after a clear in mid-count reads %0d", value));
    all_bad_headers = 1'b0;
    wait_cycles(50);
    write_register(counter_address(0, BAD_HEADER), 32'h0);
    expect_register(counter_address(0, BAD_HEADER), 32'h0);
    expect_register(counter_address(0, LOCK_LOSS), 32'h0);
    wait_rows(20, 1000, "rows after the flood");
    read_all_registers();
  endtask

  // end of a run
  function automatic void finish_run();
    int compared;
    finished = 1'b1;
    compared = 0;
    foreach (latency_of[p]) begin
      if (!dut_latency_of.exists(p))
        report_error($sformatf("marker latency of period %0d: expected %0d cycles, the design delivered no row",
                       p, latency_of[p]));
      else if (dut_latency_of[p] != latency_of[p])
        report_error($sformatf("marker latency of period %0d: expected %0d cycles, got %0d",
                       p, latency_of[p], dut_latency_of[p]));
      compared++;
    end
    foreach (dut_latency_of[p])
      if (!latency_of.exists(p))
        report_error($sformatf("marker latency of period %0d: the model delivered no row", p));
    if (compared > 0) begin
      int low, high;
      low = 1 << 30;
      high = 0;
      foreach (latency_of[p]) begin
        if (latency_of[p] < low) low = latency_of[p];
        if (latency_of[p] > high) high = latency_of[p];
      end
      note($sformatf("%0d marker latencies compared, %0d to %0d cycles", compared, low, high));
    end
    if (apb_timing_notes > 0)
      note($sformatf("%0d apb transfers completed in another apb cycle than the model's", apb_timing_notes));
    note($sformatf("%0d rows checked against the model and the transmitted stream", rows_delivered[0]));
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  initial begin
    int limit_us;
    errors = 0;
    max_errors = 20;
    finished = 1'b0;
    checking = 1'b0;
    drain_open = 1'b0;
    stream_check_paused = 1'b0;
    stream_check_epoch = '{0, 0};
    dut_rows = 0;
    apb_timing_notes = 0;
    lane2_garbage = 1'b0;
    cross_lanes = 1'b0;
    all_bad_headers = 1'b0;
    tx_tag = 0;
    phy_mode = PHY_OFF;
    tx_lanes = 3;
    for (int m = 0; m < 2; m++) begin
      stream_started[m] = 1'b0;
      rows_delivered[m] = 0;
    end
    for (int c = 0; c < 5; c++)
      protocol_cases[c] = 0;
    for (int c = 0; c < 4; c++)
      row_shapes[c] = 0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 8'b0;
    rx_valid  = 3'b0;
    for (int l = 0; l < 3; l++)
      rx_data[l] = '0;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    apb_idle();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    limit_us = test_name == "counter_saturation" ? 200 : 60;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run did not finish within %0d us", limit_us));
        finish_run();
      end
    join_none
    case (test_name)
      "workload":           run_workload();
      "two_lanes":          run_two_lanes();
      "lock_thresholds":    run_lock_thresholds();
      "marker_faults":      run_marker_faults();
      "marker_protocol":    run_marker_protocol();
      "skew_overflow":      run_skew_overflow();
      "lane_modes":         run_lane_modes();
      "core_reset":         run_core_reset();
      "apb_reset":          run_apb_reset();
      "scan_mode":          run_scan_mode();
      "registers_parity":   run_registers_parity();
      "counter_saturation": run_counter_saturation();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
