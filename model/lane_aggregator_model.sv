module lane_aggregator_model #(
  parameter int CROSSBAR_BLOCKS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [63:0]  rx_lane0_data,
  input  logic         rx_lane0_valid,
  input  logic [63:0]  rx_lane1_data,
  input  logic         rx_lane1_valid,
  input  logic [63:0]  rx_lane2_data,
  input  logic         rx_lane2_valid,

  output logic [395:0] row_data,
  output logic         row_valid,
  output logic         row_cw_start,
  output logic [1:0]   row_lanes,

  output logic [2:0]   st_lane_lock,
  output logic         st_aligned,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // observation for the testbench, none of it visible at the design's ports
  output logic         obs_flush,
  output int unsigned  obs_flush_count,
  output logic [1:0]   obs_carry,
  output int unsigned  obs_row_epoch,
  output logic         obs_row_backlog,
  output logic [20:0]  obs_window_count,
  output logic [2:0]   obs_wrong_marker,
  output logic [4:0]   obs_protocol
);

  localparam logic [63:0] MARKER_PATTERN = 64'hA6C3_5E91_0F7B_24D8;
  localparam logic [3:0]  HEADER_DATA    = 4'b0011;
  localparam logic [3:0]  HEADER_CONTROL = 4'b1100;
  localparam int          FIFO_DEPTH     = 512;
  localparam int          QUEUE_SLOTS    = 8;

  typedef struct packed {
    logic         injected;
    logic         wrong_lane;
    logic         bad_header;
    logic [7:0]   seq_number;
    logic         marker_follows;
    logic [15:0]  parity;
    logic [3:0]   header;
    logic [127:0] payload;
  } entry_t;

  typedef enum int {WRITE_NONE, WRITE_DATA} write_kind_t;
  typedef enum int {SLICE_IDLE, SLICE_WAIT, SLICE_BUSY} slice_state_t;

  assign scan_out = 8'b0;

  // reset synchronizers
  // stages 3 and 4 have no reset and start unknown
  logic core_sync1, core_sync2, core_sync3, core_sync4;
  logic apb_sync1, apb_sync2, apb_sync3, apb_sync4;
  logic flag_sync1, flag_sync2, flag_sync3, flag_sync4;
  logic core_rst_sync_n, apb_rst_sync_n, core_in_reset;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end

  always_ff @(posedge core_clk) begin
    core_sync3 <= core_sync2;
    core_sync4 <= core_sync3;
  end

  always_ff @(posedge apb_pclk or negedge apb_presetn)
    if (!apb_presetn) begin
      apb_sync1 <= 1'b0;
      apb_sync2 <= 1'b0;
    end else begin
      apb_sync1 <= 1'b1;
      apb_sync2 <= apb_sync1;
    end

  always_ff @(posedge apb_pclk) begin
    apb_sync3 <= apb_sync2;
    apb_sync4 <= apb_sync3;
  end

  assign core_rst_sync_n = scan_mode ? core_rst_n : core_sync4;
  assign apb_rst_sync_n  = scan_mode ? apb_presetn : apb_sync4;

  // core-reset flag
  always_ff @(posedge apb_pclk or negedge core_rst_sync_n)
    if (!core_rst_sync_n) begin
      flag_sync1 <= 1'b0;
      flag_sync2 <= 1'b0;
    end else begin
      flag_sync1 <= 1'b1;
      flag_sync2 <= flag_sync1;
    end

  always_ff @(posedge apb_pclk) begin
    flag_sync3 <= flag_sync2;
    flag_sync4 <= flag_sync3;
  end

  assign core_in_reset = !(scan_mode ? core_rst_sync_n : flag_sync4);

  // register slice on apb_pclk
  logic         request;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_wdata;
  logic [3:0]   request_strobe;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;
  logic         ack_sync1, ack_sync2;
  logic         accepted;
  slice_state_t slice_state;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_sync_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'b0;
      ack_sync1   <= 1'b0;
      ack_sync2   <= 1'b0;
      accepted    <= 1'b0;
      slice_state <= SLICE_IDLE;
    end else begin
      ack_sync1   <= acknowledge;
      ack_sync2   <= ack_sync1;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (apb_pready)
        accepted <= 1'b0;

      case (slice_state)
        SLICE_IDLE:
          if (apb_psel && !accepted && !apb_pready) begin
            accepted <= 1'b1;
            if (core_in_reset) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= 32'b0;
            end else begin
              request_write   <= apb_pwrite;
              request_address <= apb_paddr;
              request_wdata   <= apb_pwdata;
              request_strobe  <= apb_pwrite ? apb_pstrb : 4'b0;
              if (ack_sync2) begin
                slice_state <= SLICE_WAIT;
              end else begin
                request     <= 1'b1;
                slice_state <= SLICE_BUSY;
              end
            end
          end
        SLICE_WAIT:
          if (core_in_reset) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'b0;
            slice_state <= SLICE_IDLE;
          end else if (!ack_sync2) begin
            request     <= 1'b1;
            slice_state <= SLICE_BUSY;
          end
        default:
          if (core_in_reset) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'b0;
            request     <= 1'b0;
            slice_state <= SLICE_IDLE;
          end else if (ack_sync2) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_error ? 32'b0 : response_rdata;
            request     <= 1'b0;
            slice_state <= SLICE_IDLE;
          end
      endcase
    end
  end

  // core state: registers
  logic        req_sync1, req_sync2, req_seen;
  logic        cfg_enable, cfg_three_lanes;
  logic [6:0]  cfg_good, cfg_window;
  logic [5:0]  cfg_bad;
  logic [7:0]  cfg_period;
  logic [6:0]  threshold_good, threshold_window;
  logic [5:0]  threshold_bad;
  logic [1:0]  inject_lane;
  logic        inject_armed;
  logic [15:0] realign_count;
  logic [15:0] lane_counter [3][5];
  logic        realign_request;
  logic        lane2_restart;
  logic [2:0]  status_lock;
  logic        status_aligned;

  // core state: front ends
  logic         in_valid  [3];
  logic [63:0]  in_word   [3];
  logic [255:0] window    [3];
  int           avail     [3];
  logic         locked    [3];
  logic [6:0]   good_run  [3];
  logic [6:0]   window_headers [3];
  logic [5:0]   window_bad [3];
  logic [57:0]  history   [3];
  logic         stage2_valid [3];
  logic [131:0] stage2_block [3];
  logic         stage2_bad   [3];
  logic         stage3_valid [3];
  logic [131:0] stage3_block [3];
  logic         stage3_bad   [3];
  logic         bad_header_event [3];
  logic         lock_loss_event  [3];

  // core state: FIFOs
  write_kind_t  write_kind  [3];
  entry_t       write_entry [3];
  logic         pending_flag  [3];
  logic [7:0]   pending_seq   [3];
  logic         pending_wrong [3];
  int           write_count [3];
  int           read_count  [3];
  entry_t       memory [3][FIFO_DEPTH];
  logic         decision_valid [3];
  int           decision_entry [3];
  logic         macro_valid [3];
  int           macro_entry [3];
  logic         sram_valid  [3];
  entry_t       sram_data   [3];
  logic         capture_valid [3];
  entry_t       capture_data  [3];
  entry_t       queue_entry [3][QUEUE_SLOTS];
  int           queue_head  [3];
  int           queue_size  [3];
  int           credits     [3];
  logic         overflow_event    [3];
  logic         wrong_lane_event  [3];
  logic         inject_done_event [3];

  // core state: controller and crossbar
  logic         flush;
  logic         aligned;
  int           period_rows;
  int           aligned_lanes;
  int           stream_position;
  int           lane_taken [3];
  logic [7:0]   lane_last_seq [3];
  logic [9:0]   skew [3];
  logic         read_fault_event [3];
  logic         realign_event;
  int unsigned  flush_count;
  logic         popped;

  // cases reached, by bit: numbers 128 apart in the search, a second marker
  // while one is pending, a flush after a pop, a lane 2 block in a flush,
  // a lane 2 word in its restart cycle
  logic [4:0]   protocol_case;

  logic         take_valid;
  int           take_size;
  entry_t       take_block [3];
  int           take_stream [3];
  int           take_lane [3];
  logic [1:0]   take_lanes;
  int unsigned  take_epoch;
  logic         take_backlog;
  logic         parity_event [3];
  int           carry_size;
  entry_t       carry_block [2];
  int           carry_stream [2];

  function automatic logic [15:0] byte_parity(input logic [127:0] payload);
    for (int i = 0; i < 16; i++)
      byte_parity[i] = ^payload[8*i +: 8];
  endfunction

  function automatic logic [15:0] saturate(input logic [15:0] value, input int increment);
    int sum;
    sum = int'(value) + increment;
    return (sum > 16'hFFFF) ? 16'hFFFF : sum[15:0];
  endfunction

  // a is newer than b
  function automatic logic newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] d;
    d = a - b;
    return d >= 8'd1 && d <= 8'd127;
  endfunction

  function automatic int lane_of(input int stream, input int lanes);
    return ((stream % lanes) + (stream / lanes)) % lanes;
  endfunction

  function automatic int held(input int lane);
    held = write_count[lane] - read_count[lane] + queue_size[lane]
         + int'(write_kind[lane] == WRITE_DATA)
         + int'(decision_valid[lane]) + int'(macro_valid[lane])
         + int'(sram_valid[lane]) + int'(capture_valid[lane]);
  endfunction

  task automatic clear_lane_fifo(input int lane);
    write_kind[lane]     = WRITE_NONE;
    pending_flag[lane]   = 1'b0;
    pending_seq[lane]    = 8'b0;
    pending_wrong[lane]  = 1'b0;
    write_count[lane]    = 0;
    read_count[lane]     = 0;
    decision_valid[lane] = 1'b0;
    macro_valid[lane]    = 1'b0;
    sram_valid[lane]     = 1'b0;
    capture_valid[lane]  = 1'b0;
    queue_head[lane]     = 0;
    queue_size[lane]     = 0;
    credits[lane]        = QUEUE_SLOTS;
  endtask

  task automatic clear_front_end(input int lane);
    in_valid[lane]       = 1'b0;
    window[lane]         = '0;
    avail[lane]          = 0;
    locked[lane]         = 1'b0;
    good_run[lane]       = '0;
    window_headers[lane] = '0;
    window_bad[lane]     = '0;
    history[lane]        = '0;
  endtask

  task automatic reset_core();
    // a request still high from before the reset is no new edge
    req_sync1       = 1'b1;
    req_sync2       = 1'b1;
    req_seen        = 1'b1;
    acknowledge    <= 1'b0;
    cfg_enable      = 1'b1;
    cfg_three_lanes = 1'b1;
    cfg_good        = 7'd64;
    cfg_bad         = 6'd16;
    cfg_window      = 7'd64;
    cfg_period      = 8'd39;
    threshold_good  = 7'd63;
    threshold_bad   = 6'd15;
    threshold_window = 7'd63;
    inject_lane     = 2'd0;
    inject_armed    = 1'b0;
    realign_count   = '0;
    realign_request = 1'b0;
    lane2_restart   = 1'b0;
    status_lock     = '0;
    status_aligned  = 1'b0;
    for (int l = 0; l < 3; l++) begin
      for (int c = 0; c < 5; c++)
        lane_counter[l][c] = '0;
      clear_front_end(l);
      in_word[l]           = '0;
      stage2_valid[l]      = 1'b0;
      stage3_valid[l]      = 1'b0;
      stage2_block[l]      = '0;
      stage3_block[l]      = '0;
      stage2_bad[l]        = 1'b0;
      stage3_bad[l]        = 1'b0;
      bad_header_event[l]  = 1'b0;
      lock_loss_event[l]   = 1'b0;
      clear_lane_fifo(l);
      overflow_event[l]    = 1'b0;
      wrong_lane_event[l]  = 1'b0;
      inject_done_event[l] = 1'b0;
      read_fault_event[l]  = 1'b0;
      parity_event[l]      = 1'b0;
      lane_taken[l]        = 0;
      lane_last_seq[l]     = '0;
      skew[l]              = '0;
    end
    flush           = 1'b1;
    aligned         = 1'b0;
    period_rows     = 240;
    aligned_lanes   = 3;
    stream_position = 0;
    realign_event   = 1'b0;
    popped          = 1'b0;
    protocol_case   = '0;
    take_valid      = 1'b0;
    take_size       = 0;
    carry_size      = 0;
  endtask

  // register map
  task automatic register_read(input logic [11:0] address, output logic [31:0] value,
                               output logic error);
    value = '0;
    error = 1'b0;
    if (address[1:0] != 2'b0) begin
      error = 1'b1;
    end else if (address >= 12'h100 && address < 12'h160) begin
      if (address[4:0] > 5'h10)
        error = 1'b1;
      else
        value = {16'b0, lane_counter[(address - 12'h100) >> 5][address[4:2]]};
    end else begin
      case (address)
        12'h000: value = {30'b0, cfg_three_lanes, cfg_enable};
        12'h004: value = {9'b0, cfg_window, 2'b0, cfg_bad, 1'b0, cfg_good};
        12'h008: value = {24'b0, cfg_period};
        12'h00C: value = {23'b0, inject_armed, 6'b0, inject_lane};
        12'h010: value = {27'b0, status_aligned, 1'b0, status_lock};
        12'h014: value = {2'b0, skew[2], skew[1], skew[0]};
        12'h020: value = {16'b0, realign_count};
        default: error = 1'b1;
      endcase
    end
  endtask


  // output registers, copied to the ports at each edge
  logic         out_row_valid;
  logic [395:0] out_row_data;
  logic         out_row_cw_start;
  logic [1:0]   out_row_lanes;
  int unsigned  out_row_epoch;
  logic         out_row_backlog;

  task automatic reset_outputs();
    out_row_valid    = 1'b0;
    out_row_data     = '0;
    out_row_cw_start = 1'b0;
    out_row_lanes    = 2'b0;
    out_row_epoch    = flush_count;
    out_row_backlog  = 1'b0;
  endtask

  // one core clock cycle, every decision taken from the state of this cycle
  task automatic core_cycle();
    logic [2:0]   active;
    int           lanes;
    int           take_blocks;
    logic         access;
    logic         write_access;
    logic [31:0]  read_value;
    logic         read_error;
    logic         counter_clear [3][5];
    logic         realign_clear;
    logic         next_realign_request;
    logic         next_lane2_restart;
    logic         next_three_lanes;

    logic         bad_header_now [3];
    logic         lock_loss_now [3];
    logic         overflow_now [3];
    logic         wrong_lane_now [3];
    logic         read_fault_now [3];
    logic         parity_now [3];
    logic         inject_done_now [3];
    logic         locked_now [3];
    logic         realign_now;
    logic         aligned_now;

    logic         out_valid [3];
    logic [131:0] out_block [3];
    logic         out_bad [3];

    logic         head_valid [3];
    entry_t       head [3];
    logic         pop [3];
    logic         decide [3];
    logic         read_fault [3];
    logic         causes;
    logic         align_now;
    logic         take_now;
    entry_t       taken_block [3];
    int           taken_stream [3];
    int           taken_lane [3];
    logic         backlog;

    protocol_case = '0;
    if (flush && popped)
      protocol_case[2] = 1'b1;
    if (flush && stage3_valid[2])
      protocol_case[3] = 1'b1;

    // nothing is released once the lane mode differs from the one aligned to
    active      = {cfg_three_lanes, 2'b11};
    lanes       = aligned_lanes;
    take_blocks = (lanes == 3 && CROSSBAR_BLOCKS == 3) ? 3 : 2;

    for (int l = 0; l < 3; l++) begin
      bad_header_now[l]  = bad_header_event[l];
      lock_loss_now[l]   = lock_loss_event[l];
      overflow_now[l]    = overflow_event[l];
      wrong_lane_now[l]  = wrong_lane_event[l];
      read_fault_now[l]  = read_fault_event[l];
      parity_now[l]      = parity_event[l];
      inject_done_now[l] = inject_done_event[l];
      locked_now[l]      = locked[l];
      out_valid[l]       = stage3_valid[l];
      out_block[l]       = stage3_block[l];
      out_bad[l]         = stage3_bad[l];
      head_valid[l]      = queue_size[l] > 0;
      head[l]            = queue_entry[l][queue_head[l]];
      pop[l]             = 1'b0;
      read_fault[l]      = 1'b0;
    end
    realign_now = realign_event;
    aligned_now = aligned;

    // register access
    access       = req_sync2 && !req_seen;
    write_access = access && request_write;
    register_read(request_address, read_value, read_error);
    for (int l = 0; l < 3; l++)
      for (int c = 0; c < 5; c++)
        counter_clear[l][c] = write_access && request_strobe != 4'b0
                              && request_address == 12'h100 + 12'(32 * l + 4 * c);
    realign_clear = write_access && request_strobe != 4'b0 && request_address == 12'h020;

    // alignment search and release
    align_now = 1'b0;
    take_now  = 1'b0;
    backlog   = 1'b1;
    if (!flush && !aligned) begin
      logic       all_flagged;
      logic       all_equal;
      logic       first;
      logic [7:0] newest;
      all_flagged = 1'b1;
      for (int l = 0; l < 3; l++)
        if (active[l]) begin
          if (head_valid[l] && !head[l].marker_follows)
            pop[l] = 1'b1;
          if (!(head_valid[l] && head[l].marker_follows))
            all_flagged = 1'b0;
        end
      if (all_flagged) begin
        for (int a = 0; a < 3; a++)
          for (int b = a + 1; b < 3; b++)
            if (active[a] && active[b] && head[a].seq_number - head[b].seq_number == 8'd128)
              protocol_case[0] = 1'b1;
        first  = 1'b1;
        newest = '0;
        for (int l = 0; l < 3; l++)
          if (active[l] && (first || newer(head[l].seq_number, newest))) begin
            newest = head[l].seq_number;
            first  = 1'b0;
          end
        all_equal = 1'b1;
        for (int l = 0; l < 3; l++)
          if (active[l] && head[l].seq_number != newest) begin
            all_equal = 1'b0;
            pop[l]    = 1'b1;
          end
        align_now = all_equal;
      end
    end else if (!flush && aligned && cfg_enable && cfg_three_lanes == (aligned_lanes == 3)) begin
      logic present;
      logic fault;
      present = 1'b1;
      fault   = 1'b0;
      for (int i = 0; i < take_blocks; i++) begin
        taken_stream[i] = stream_position + i;
        taken_lane[i]   = lane_of(stream_position + i, lanes);
        if (!head_valid[taken_lane[i]])
          present = 1'b0;
      end
      if (present) begin
        for (int i = 0; i < take_blocks; i++) begin
          int   l;
          logic expect_flag;
          l = taken_lane[i];
          expect_flag = lane_taken[l] >= period_rows;
          if (head[l].marker_follows != expect_flag
              || (head[l].marker_follows && head[l].seq_number != lane_last_seq[l] + 8'd1)) begin
            read_fault[l] = 1'b1;
            fault = 1'b1;
          end
        end
        if (!fault) begin
          take_now = 1'b1;
          for (int l = 0; l < lanes; l++)
            if (write_count[l] == read_count[l])
              backlog = 1'b0;
          for (int i = 0; i < take_blocks; i++) begin
            int l;
            l = taken_lane[i];
            pop[l] = 1'b1;
            taken_block[i] = head[l];
            if (head[l].marker_follows) begin
              lane_taken[l]    = 1;
              lane_last_seq[l] = head[l].seq_number;
            end else begin
              lane_taken[l]++;
            end
          end
          stream_position += take_blocks;
          if (stream_position >= period_rows * lanes)
            stream_position = 0;
        end
      end
    end

    causes = realign_request;
    for (int l = 0; l < 3; l++)
      if (active[l] && (lock_loss_now[l] || overflow_now[l] || wrong_lane_now[l] || read_fault[l]))
        causes = 1'b1;

    if (align_now) begin
      int least;
      least = held(0);
      for (int l = 1; l < 3; l++)
        if (active[l] && held(l) < least)
          least = held(l);
      for (int l = 0; l < 3; l++)
        skew[l] = active[l] ? 10'(held(l) - least) : 10'd0;
      period_rows     = 6 * (int'(cfg_period) + 1);
      aligned_lanes   = cfg_three_lanes ? 3 : 2;
      stream_position = 0;
      for (int l = 0; l < 3; l++) begin
        lane_taken[l]    = period_rows;
        lane_last_seq[l] = head[l].seq_number - 8'd1;
      end
    end

    // take register, packer and output register
    out_row_valid = 1'b0;
    for (int l = 0; l < 3; l++)
      parity_event[l] = 1'b0;
    if (take_valid) begin
      entry_t blocks [5];
      int     streams [5];
      int     total;
      for (int i = 0; i < take_size; i++)
        if (byte_parity(take_block[i].payload) != take_block[i].parity)
          parity_event[take_lane[i]] = 1'b1;
      total = 0;
      for (int i = 0; i < carry_size; i++) begin
        blocks[total]  = carry_block[i];
        streams[total] = carry_stream[i];
        total++;
      end
      for (int i = 0; i < take_size; i++) begin
        blocks[total]  = take_block[i];
        streams[total] = take_stream[i];
        total++;
      end
      if (total >= 3) begin
        out_row_valid = 1'b1;
        for (int i = 0; i < 3; i++)
          out_row_data[132*i +: 132] = {blocks[i].payload, blocks[i].header};
        out_row_cw_start = streams[0] % 6 == 0;
        out_row_lanes    = take_lanes;
        out_row_epoch    = take_epoch;
        out_row_backlog  = take_backlog;
        carry_size = total - 3;
        for (int i = 0; i < carry_size; i++) begin
          carry_block[i]  = blocks[3 + i];
          carry_stream[i] = streams[3 + i];
        end
      end else begin
        carry_size = total;
        for (int i = 0; i < total; i++) begin
          carry_block[i]  = blocks[i];
          carry_stream[i] = streams[i];
        end
      end
    end
    if (flush)
      carry_size = 0;

    take_valid = take_now;
    if (take_now) begin
      take_size = take_blocks;
      for (int i = 0; i < take_blocks; i++) begin
        take_block[i]  = taken_block[i];
        take_stream[i] = taken_stream[i];
        take_lane[i]   = taken_lane[i];
      end
      take_lanes   = 2'(lanes);
      take_epoch   = flush_count;
      take_backlog = backlog;
    end

    // fifo write side, read side and head queues
    for (int l = 0; l < 3; l++) begin
      logic commit;
      commit = 1'b0;
      overflow_event[l]   = 1'b0;
      wrong_lane_event[l] = 1'b0;

      if (!flush && write_kind[l] == WRITE_DATA
          && !(decision_valid[l] && decision_entry[l] % 2 == write_count[l] % 2))
        commit = 1'b1;

      decide[l] = !flush && write_count[l] > read_count[l] && credits[l] > 0;

      if (queue_size[l] > 0 && pop[l]) begin
        queue_head[l] = (queue_head[l] + 1) % QUEUE_SLOTS;
        queue_size[l]--;
      end
      if (capture_valid[l]) begin
        queue_entry[l][(queue_head[l] + queue_size[l]) % QUEUE_SLOTS] = capture_data[l];
        queue_size[l]++;
      end
      capture_valid[l] = sram_valid[l];
      capture_data[l]  = sram_data[l];
      sram_valid[l]    = macro_valid[l];
      if (macro_valid[l])
        sram_data[l] = memory[l][macro_entry[l]];
      macro_valid[l]    = decision_valid[l];
      macro_entry[l]    = decision_entry[l];
      decision_valid[l] = decide[l];
      decision_entry[l] = read_count[l] % FIFO_DEPTH;
      credits[l]        = credits[l] - int'(decide[l]) + int'(pop[l]);
      read_count[l]    += int'(decide[l]);

      if (commit) begin
        memory[l][write_count[l] % FIFO_DEPTH] = write_entry[l];
        write_count[l]++;
        write_kind[l] = WRITE_NONE;
      end

      // markers are consumed and a full fifo refuses as the block arrives at the write register
      inject_done_event[l] = 1'b0;
      if (out_valid[l] && !flush) begin
        logic [127:0] payload;
        logic [3:0]   header;
        payload = out_block[l][131:4];
        header  = out_block[l][3:0];
        if (header == HEADER_CONTROL && payload[63:0] == MARKER_PATTERN) begin
          if (payload[71:64] == 8'(l)) begin
            if (pending_flag[l])
              protocol_case[1] = 1'b1;
            pending_flag[l] = 1'b1;
            pending_seq[l]  = payload[79:72];
          end else begin
            wrong_lane_event[l] = 1'b1;
            pending_wrong[l]    = 1'b1;
          end
        end else if (write_count[l] - read_count[l] + int'(write_kind[l] == WRITE_DATA) >= FIFO_DEPTH) begin
          overflow_event[l] = 1'b1;
        end else begin
          write_entry[l] = '0;
          write_kind[l] = WRITE_DATA;
          write_entry[l].payload        = payload;
          write_entry[l].header         = header;
          write_entry[l].parity         = byte_parity(payload);
          write_entry[l].marker_follows = pending_flag[l];
          write_entry[l].seq_number       = pending_flag[l] ? pending_seq[l] : 8'b0;
          write_entry[l].bad_header     = out_bad[l];
          write_entry[l].wrong_lane     = pending_wrong[l];
          if (inject_armed && inject_lane == 2'(l)) begin
            write_entry[l].parity[0] = !write_entry[l].parity[0];
            write_entry[l].injected  = 1'b1;
            inject_done_event[l]     = 1'b1;
          end
          pending_flag[l]  = 1'b0;
          pending_seq[l]   = 8'b0;
          pending_wrong[l] = 1'b0;
        end
      end

      if (flush)
        clear_lane_fifo(l);
    end

    // front ends
    for (int l = 0; l < 3; l++) begin
      logic         complete;
      logic         good;
      logic         slip;
      logic         drop;
      logic         pass;
      logic [131:0] raw;
      logic [131:0] descrambled;
      complete    = avail[l] >= 132;
      good        = 1'b0;
      slip        = 1'b0;
      drop        = 1'b0;
      pass        = 1'b0;
      descrambled = '0;
      bad_header_event[l] = 1'b0;
      lock_loss_event[l]  = 1'b0;
      if (complete) begin
        raw  = 132'(window[l] >> (256 - avail[l]));
        good = raw[3:0] == HEADER_DATA || raw[3:0] == HEADER_CONTROL;
        descrambled[3:0] = raw[3:0];
        for (int i = 0; i < 128; i++) begin
          descrambled[4 + i] = raw[4 + i] ^ history[l][38] ^ history[l][57];
          history[l] = {history[l][56:0], raw[4 + i]};
        end
        if (!locked[l]) begin
          if (!good) begin
            good_run[l] = '0;
            slip = 1'b1;
          end else if (good_run[l] >= threshold_good) begin
            locked[l]         = 1'b1;
            good_run[l]       = '0;
            window_headers[l] = '0;
            window_bad[l]     = '0;
          end else begin
            good_run[l]++;
          end
        end else begin
          if (!good) begin
            bad_header_event[l] = 1'b1;
            drop = window_bad[l] >= threshold_bad;
          end
          if (drop) begin
            locked[l]          = 1'b0;
            good_run[l]        = '0;
            window_headers[l]  = '0;
            window_bad[l]      = '0;
            lock_loss_event[l] = 1'b1;
          end else if (window_headers[l] >= threshold_window) begin
            window_headers[l] = '0;
            window_bad[l]     = '0;
          end else begin
            window_headers[l]++;
            window_bad[l] += 6'(!good);
          end
        end
        pass = active[l] && locked[l];
      end

      stage3_valid[l] = stage2_valid[l];
      stage3_block[l] = stage2_block[l];
      stage3_bad[l]   = stage2_bad[l];
      stage2_valid[l] = pass;
      stage2_block[l] = descrambled;
      stage2_bad[l]   = pass && !good;

      avail[l] = avail[l] - (complete ? 132 + int'(slip) : 0) + (in_valid[l] ? 64 : 0);
      if (in_valid[l])
        window[l] = {in_word[l], window[l][255:64]};
      if (!active[l] || (l == 2 && lane2_restart))
        clear_front_end(l);
    end
    // the restart cycle discards lane 2's word, so its window starts with the next one
    in_valid[0] = rx_lane0_valid && active[0];
    in_valid[1] = rx_lane1_valid && active[1];
    in_valid[2] = rx_lane2_valid && active[2] && !lane2_restart;
    if (rx_lane2_valid && lane2_restart)
      protocol_case[4] = 1'b1;
    in_word[0]  = rx_lane0_data;
    in_word[1]  = rx_lane1_data;
    in_word[2]  = rx_lane2_data;

    // controller state
    popped = pop[0] || pop[1] || pop[2];
    if (flush)
      flush_count++;
    realign_event = flush;
    for (int l = 0; l < 3; l++)
      read_fault_event[l] = read_fault[l];
    aligned = !flush && !causes && (aligned || align_now);
    flush   = causes;

    // the front ends compare against registered thresholds, a cycle behind the register
    threshold_good   = cfg_good - 7'd1;
    threshold_bad    = cfg_bad - 6'd1;
    threshold_window = cfg_window - 7'd1;

    // counters
    for (int l = 0; l < 3; l++) begin
      int events [5];
      events[0] = int'(active[l] && bad_header_now[l]);
      events[1] = int'(active[l] && lock_loss_now[l]);
      events[2] = int'(active[l] && wrong_lane_now[l]) + int'(active[l] && read_fault_now[l]);
      events[3] = int'(active[l] && overflow_now[l]);
      events[4] = int'(active[l] && parity_now[l]);
      for (int c = 0; c < 5; c++)
        lane_counter[l][c] = counter_clear[l][c] ? 16'(events[c])
                                                 : saturate(lane_counter[l][c], events[c]);
    end
    realign_count = realign_clear ? 16'(int'(realign_now)) : saturate(realign_count, int'(realign_now));

    // register writes
    next_realign_request = 1'b0;
    next_lane2_restart   = 1'b0;
    next_three_lanes     = cfg_three_lanes;
    for (int l = 0; l < 3; l++)
      if (inject_done_now[l])
        inject_armed = 1'b0;
    if (write_access && !read_error)
      case (request_address)
        12'h000: begin
          if (request_strobe[0]) begin
            cfg_enable       = request_wdata[0];
            next_three_lanes = request_wdata[1];
            if (request_wdata[1] != cfg_three_lanes)
              next_realign_request = 1'b1;
            if (request_wdata[1] && !cfg_three_lanes)
              next_lane2_restart = 1'b1;
          end
          if (request_strobe[1] && request_wdata[8])
            next_realign_request = 1'b1;
        end
        12'h004: begin
          if (request_strobe[0]) cfg_good   = request_wdata[6:0];
          if (request_strobe[1]) cfg_bad    = request_wdata[13:8];
          if (request_strobe[2]) cfg_window = request_wdata[22:16];
        end
        12'h008:
          if (request_strobe[0]) cfg_period = request_wdata[7:0];
        12'h00C: begin
          if (request_strobe[0]) inject_lane  = request_wdata[1:0];
          if (request_strobe[1]) inject_armed = request_wdata[8];
        end
        default: ;
      endcase
    cfg_three_lanes = next_three_lanes;
    realign_request = next_realign_request;
    lane2_restart   = next_lane2_restart;
    status_lock     = {locked_now[2], locked_now[1], locked_now[0]};
    status_aligned  = aligned_now;

    // handshake
    if (access) begin
      response_rdata <= request_write ? 32'b0 : read_value;
      response_error <= read_error;
      acknowledge    <= 1'b1;
    end else if (!req_sync2) begin
      acknowledge    <= 1'b0;
    end
    req_seen  = req_sync2;
    req_sync2 = req_sync1;
    req_sync1 = request;
  endtask

  initial flush_count = 0;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      reset_core();
      reset_outputs();
    end else begin
      core_cycle();
    end
    row_valid        <= out_row_valid;
    row_data         <= out_row_data;
    row_cw_start     <= out_row_cw_start;
    row_lanes        <= out_row_lanes;
    st_lane_lock     <= status_lock;
    st_aligned       <= status_aligned;
    obs_flush        <= flush;
    obs_flush_count  <= flush_count;
    obs_carry        <= 2'(carry_size);
    obs_row_epoch    <= out_row_epoch;
    obs_row_backlog  <= out_row_backlog;
    obs_protocol     <= protocol_case;
    for (int l = 0; l < 3; l++) begin
      obs_window_count[7*l +: 7] <= window_headers[l];
      obs_wrong_marker[l] <= stage3_valid[l] && stage3_block[l][3:0] == HEADER_CONTROL
                             && stage3_block[l][67:4] == MARKER_PATTERN && stage3_block[l][75:68] != 8'(l);
    end
  end

endmodule
