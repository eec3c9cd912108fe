module deskew_fifo #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         block_valid,
  input  logic [131:0] block_data,
  input  logic         block_bad_header,

  input  logic         inject_arm,
  output logic         inject_done,
  output logic         marker_fault_event,
  output logic         overflow_event,

  output logic         fill_valid,
  output logic [159:0] fill_data,
  input  logic         queue_pop,
  output logic [9:0]   held_count
);

  localparam logic [3:0]  CONTROL_HEADER = 4'b1100;
  localparam logic [63:0] MARKER_PATTERN = 64'hA6C3_5E91_0F7B_24D8;
  localparam logic [7:0]  LANE_NUMBER    = 8'(LANE);
  localparam logic [3:0]  QUEUE_DEPTH    = 4'd8;

  logic         block_arrives;
  logic         block_is_marker;
  logic         marker_own_lane;
  logic         fifo_full;
  logic         block_accept;

  logic         marker_follows;
  logic         marker_wrong_lane;
  logic [7:0]   marker_sequence;

  logic [15:0]  block_parity;
  logic [159:0] block_entry;

  logic         write_clk;
  logic         write_valid;
  logic [159:0] write_entry;
  logic [8:0]   write_pointer;
  logic         write_blocked;
  logic         write_commit;

  logic         read_decide;
  logic         read_valid;
  logic [8:0]   read_entry;
  logic [8:0]   read_pointer;

  logic [9:0]   stored_count;
  logic [9:0]   fifo_count;
  logic [3:0]   free_slots;

  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [1:0]   bank_clk;
  logic [1:0]   macro_ce;
  logic [1:0]   macro_we;
  logic [7:0]   macro_address [2];
  logic [159:0] macro_wdata [2];
  logic [159:0] macro_rdata [2];

  logic         issue_valid;
  logic         issue_bank;
  logic         data_valid;
  logic         data_bank;
  logic         capture_clk;

  // marker detect
  assign block_arrives   = block_valid & ~flush;
  assign block_is_marker = (block_data[3:0] == CONTROL_HEADER) & (block_data[67:4] == MARKER_PATTERN);
  assign marker_own_lane = block_data[75:68] == LANE_NUMBER;

  // a full fifo drops data blocks but still takes markers, which need no entry
  assign fifo_full    = fifo_count[9];
  assign block_accept = block_arrives & ~block_is_marker & ~fifo_full;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      marker_follows    <= 1'b0;
      marker_wrong_lane <= 1'b0;
      marker_sequence   <= 8'd0;
    end else if (block_arrives && block_is_marker) begin
      if (marker_own_lane) begin
        marker_follows  <= 1'b1;
        marker_sequence <= block_data[83:76];
      end else begin
        marker_wrong_lane <= 1'b1;
      end
    end else if (block_accept) begin
      marker_follows    <= 1'b0;
      marker_wrong_lane <= 1'b0;
      marker_sequence   <= 8'd0;
    end
  end

  // parity and sideband
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      block_parity[i] = ^block_data[4 + 8 * i +: 8];
    end
  end

  assign block_entry = {inject_arm,
                        marker_wrong_lane,
                        block_bad_header,
                        marker_sequence,
                        marker_follows,
                        block_parity[15:1],
                        block_parity[0] ^ inject_arm,
                        block_data[3:0],
                        block_data[131:4]};

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_fault_event <= 1'b0;
      overflow_event     <= 1'b0;
      inject_done        <= 1'b0;
    end else begin
      marker_fault_event <= block_arrives & block_is_marker & ~marker_own_lane;
      overflow_event     <= block_arrives & ~block_is_marker & fifo_full;
      inject_done        <= block_accept & inject_arm;
    end
  end

  // write register
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (block_accept),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= block_entry;
  end

  // a read of the same bank takes the macro input register, so the write holds for one cycle
  assign write_blocked = read_valid & (read_entry[0] == write_pointer[0]);
  assign write_commit  = write_valid & ~write_blocked & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_valid <= 1'b0;
    end else if (block_accept) begin
      write_valid <= 1'b1;
    end else if (write_commit) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 9'd0;
    end else if (write_commit) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // read decision
  assign read_decide = (stored_count != 10'd0) & (free_slots != 4'd0) & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_decide;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= read_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= 9'd0;
    end else if (read_decide) begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stored_count <= 10'd0;
    end else if (write_commit && !read_decide) begin
      stored_count <= stored_count + 10'd1;
    end else if (!write_commit && read_decide) begin
      stored_count <= stored_count - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fifo_count <= 10'd0;
    end else if (block_accept && !read_decide) begin
      fifo_count <= fifo_count + 10'd1;
    end else if (!block_accept && read_decide) begin
      fifo_count <= fifo_count - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free_slots <= QUEUE_DEPTH;
    end else if (queue_pop && !read_decide) begin
      free_slots <= free_slots + 4'd1;
    end else if (!queue_pop && read_decide) begin
      free_slots <= free_slots - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_count <= 10'd0;
    end else if (block_accept && !queue_pop) begin
      held_count <= held_count + 10'd1;
    end else if (!block_accept && queue_pop) begin
      held_count <= held_count - 10'd1;
    end
  end

  // macro input registers
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_read[bank]  = read_valid & (read_entry[0] == 1'(bank)) & ~flush;
    assign bank_write[bank] = write_commit & (write_pointer[0] == 1'(bank));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce[bank] <= 1'b0;
        macro_we[bank] <= 1'b0;
      end else begin
        macro_ce[bank] <= bank_read[bank] | bank_write[bank];
        macro_we[bank] <= bank_write[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_read[bank]) begin
        macro_address[bank] <= read_entry[8:1];
      end else begin
        macro_address[bank] <= write_pointer[8:1];
      end
    end

    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (bank_write[bank]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[bank])
    );

    logic [159:0] write_data;

    always_ff @(posedge bank_clk[bank]) begin
      write_data <= write_entry;
    end

    assign macro_wdata[bank] = write_data;
  end

  // banks
  sram_256x64 u_bank0_lo (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_address[0]),
    .wdata (macro_wdata[0][63:0]),
    .rdata (macro_rdata[0][63:0])
  );

  sram_256x64 u_bank0_hi (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_address[0]),
    .wdata (macro_wdata[0][127:64]),
    .rdata (macro_rdata[0][127:64])
  );

  sram_256x32 u_bank0_sb (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_address[0]),
    .wdata (macro_wdata[0][159:128]),
    .rdata (macro_rdata[0][159:128])
  );

  sram_256x64 u_bank1_lo (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_address[1]),
    .wdata (macro_wdata[1][63:0]),
    .rdata (macro_rdata[1][63:0])
  );

  sram_256x64 u_bank1_hi (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_address[1]),
    .wdata (macro_wdata[1][127:64]),
    .rdata (macro_rdata[1][127:64])
  );

  sram_256x32 u_bank1_sb (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_address[1]),
    .wdata (macro_wdata[1][159:128]),
    .rdata (macro_rdata[1][159:128])
  );

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      data_valid  <= 1'b0;
      fill_valid  <= 1'b0;
    end else begin
      issue_valid <= read_valid & ~flush;
      data_valid  <= issue_valid & ~flush;
      fill_valid  <= data_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= read_entry[0];
    data_bank  <= issue_bank;
  end

  // capture register, loaded only after a read because idle macros drive x
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (data_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (data_bank) begin
      fill_data <= macro_rdata[1];
    end else begin
      fill_data <= macro_rdata[0];
    end
  end

  // assertions, written without implication so that synthesis front ends accept them
  read_to_fill : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !($past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1) && $past(read_valid, 3)
      && !$past(flush, 3) && !$past(flush, 2) && !$past(flush, 1))
    || fill_valid
  );

  holding_register_free : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !block_accept || !write_valid || write_commit
  );

  queue_slots_bounded : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    free_slots <= QUEUE_DEPTH
  );

endmodule
