module lane_aggregator #(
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
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic core_flag_n;

  reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_synchronizer u_apb_reset (
    .clk       (apb_pclk),
    .raw_rst_n (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n     (apb_rst_sync_n)
  );

  // core reset state seen on the APB clock, set however short the reset
  reset_synchronizer u_core_reset_flag (
    .clk       (apb_pclk),
    .raw_rst_n (core_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_n     (core_flag_n)
  );

  // the chains are stitched after placement, which drives these
  assign scan_out = 8'b0;

  // configuration and events
  logic         cfg_enable;
  logic         cfg_three_lanes;
  logic [6:0]   cfg_lock_good;
  logic [5:0]   cfg_lock_bad;
  logic [6:0]   cfg_lock_window;
  logic [7:0]   cfg_marker_period;
  logic         realign_request;
  logic [2:0]   lane_active;
  logic [2:0]   lane_restart;
  logic [2:0]   inject_arm;
  logic [2:0]   inject_done;

  logic [2:0]   lane_locked;
  logic [2:0]   bad_header_event;
  logic [2:0]   lock_loss_event;
  logic [2:0]   write_marker_fault;
  logic [2:0]   overflow_event;
  logic [2:0]   read_marker_fault;
  logic [2:0]   parity_error_event;
  logic         realign_event;
  logic         flush;
  logic         aligned;
  logic [29:0]  skew;
  logic [29:0]  held_count;

  // lanes
  logic [63:0]  rx_data  [3];
  logic [2:0]   rx_valid;
  logic [2:0]   block_valid;
  logic [131:0] block_data [3];
  logic [2:0]   block_bad_header;
  logic [2:0]   fill_valid;
  logic [479:0] fill_data;
  logic [2:0]   queue_pop;
  logic [2:0]   head_valid;
  logic [2:0]   head_marker;
  logic [23:0]  head_sequence;
  logic [2:0]   take_lanes;
  logic         plan_three_lanes;
  logic         take;
  logic [2:0]   head_pop;

  assign rx_data[0] = rx_lane0_data;
  assign rx_data[1] = rx_lane1_data;
  assign rx_data[2] = rx_lane2_data;
  assign rx_valid   = {rx_lane2_valid, rx_lane1_valid, rx_lane0_valid};

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    lane_front_end u_front_end (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .scan_en          (scan_en),
      .active           (lane_active[lane]),
      .restart          (lane_restart[lane]),
      .rx_valid         (rx_valid[lane]),
      .rx_data          (rx_data[lane]),
      .cfg_lock_good    (cfg_lock_good),
      .cfg_lock_bad     (cfg_lock_bad),
      .cfg_lock_window  (cfg_lock_window),
      .block_valid      (block_valid[lane]),
      .block_data       (block_data[lane]),
      .block_bad_header (block_bad_header[lane]),
      .locked           (lane_locked[lane]),
      .bad_header_event (bad_header_event[lane]),
      .lock_loss_event  (lock_loss_event[lane])
    );

    deskew_fifo #(
      .LANE (lane)
    ) u_fifo (
      .clk                (core_clk),
      .rst_n              (core_rst_sync_n),
      .scan_en            (scan_en),
      .flush              (flush),
      .block_valid        (block_valid[lane]),
      .block_data         (block_data[lane]),
      .block_bad_header   (block_bad_header[lane]),
      .inject_arm         (inject_arm[lane]),
      .inject_done        (inject_done[lane]),
      .marker_fault_event (write_marker_fault[lane]),
      .overflow_event     (overflow_event[lane]),
      .fill_valid         (fill_valid[lane]),
      .fill_data          (fill_data[160*lane +: 160]),
      .queue_pop          (queue_pop[lane]),
      .held_count         (held_count[10*lane +: 10])
    );
  end

  // alignment and rows
  alignment_controller u_controller (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .cfg_enable         (cfg_enable),
    .cfg_three_lanes    (cfg_three_lanes),
    .cfg_marker_period  (cfg_marker_period),
    .realign_request    (realign_request),
    .lane_locked        (lane_locked),
    .lock_loss_event    (lock_loss_event),
    .overflow_event     (overflow_event),
    .write_marker_fault (write_marker_fault),
    .held_count         (held_count),
    .flush              (flush),
    .aligned            (aligned),
    .skew               (skew),
    .read_marker_fault  (read_marker_fault),
    .realign_event      (realign_event),
    .head_valid         (head_valid),
    .head_marker        (head_marker),
    .head_sequence      (head_sequence),
    .take_lanes         (take_lanes),
    .plan_three_lanes   (plan_three_lanes),
    .take               (take),
    .head_pop           (head_pop)
  );

  rotation_crossbar #(
    .CROSSBAR_BLOCKS (CROSSBAR_BLOCKS)
  ) u_crossbar (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .flush              (flush),
    .cfg_three_lanes    (cfg_three_lanes),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .queue_pop          (queue_pop),
    .parity_error_event (parity_error_event),
    .row_data           (row_data),
    .row_valid          (row_valid),
    .row_cw_start       (row_cw_start),
    .row_lanes          (row_lanes),
    .head_valid         (head_valid),
    .head_marker        (head_marker),
    .head_sequence      (head_sequence),
    .take_lanes         (take_lanes),
    .plan_three_lanes   (plan_three_lanes),
    .take               (take),
    .head_pop           (head_pop)
  );

  // register access
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  register_slice u_register_slice (
    .apb_pclk         (apb_pclk),
    .rst_n            (apb_rst_sync_n),
    .core_in_reset    (~core_flag_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_strobe   (request_strobe),
    .acknowledge      (acknowledge),
    .response_rdata   (response_rdata),
    .response_error   (response_error)
  );

  control_registers u_control_registers (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .cfg_enable         (cfg_enable),
    .cfg_three_lanes    (cfg_three_lanes),
    .cfg_lock_good      (cfg_lock_good),
    .cfg_lock_bad       (cfg_lock_bad),
    .cfg_lock_window    (cfg_lock_window),
    .cfg_marker_period  (cfg_marker_period),
    .realign_request    (realign_request),
    .lane_active        (lane_active),
    .lane_restart       (lane_restart),
    .inject_arm         (inject_arm),
    .inject_done        (inject_done),
    .lane_locked        (lane_locked),
    .aligned            (aligned),
    .skew               (skew),
    .bad_header_event   (bad_header_event),
    .lock_loss_event    (lock_loss_event),
    .write_marker_fault (write_marker_fault),
    .read_marker_fault  (read_marker_fault),
    .overflow_event     (overflow_event),
    .parity_error_event (parity_error_event),
    .realign_event      (realign_event),
    .st_lane_lock       (st_lane_lock),
    .st_aligned         (st_aligned)
  );

endmodule
