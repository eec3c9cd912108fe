module head_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         fill_valid,
  input  logic [159:0] fill_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [159:0] head_data
);

  // the head register and a ring of seven make the eight slots that the
  // read side counts
  localparam int RING_DEPTH = 7;

  logic [2:0]   read_index;
  logic [2:0]   write_index;
  logic [2:0]   ring_count;
  logic [159:0] ring_data [RING_DEPTH];
  logic         ring_empty;

  assign ring_empty = (ring_count == 3'd0);

  // slot moves
  // pop comes late from the controller, so every next value is formed for
  // both of its values and pop only selects
  logic       push_held;
  logic       push_popped;
  logic       ring_push;
  logic       ring_pop;
  logic       head_load;
  logic [2:0] count_held;
  logic [2:0] count_popped;
  logic [2:0] read_index_next;
  logic [2:0] write_index_next;

  assign push_held   = fill_valid & head_valid;
  assign push_popped = fill_valid & ~ring_empty;
  assign ring_push   = pop ? push_popped : push_held;
  assign ring_pop    = pop & ~ring_empty;
  assign head_load   = pop ? (~ring_empty | fill_valid) : (~head_valid & fill_valid);

  assign count_held   = push_held ? ring_count + 3'd1 : ring_count;
  assign count_popped = (push_popped || ring_empty) ? ring_count : ring_count - 3'd1;

  assign read_index_next  = (read_index == 3'(RING_DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
  assign write_index_next = (write_index == 3'(RING_DEPTH - 1)) ? 3'd0 : write_index + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid  <= 1'b0;
      read_index  <= 3'd0;
      write_index <= 3'd0;
      ring_count  <= 3'd0;
    end else begin
      head_valid <= pop ? (~ring_empty | fill_valid) : (head_valid | fill_valid);
      ring_count <= pop ? count_popped : count_held;
      if (ring_pop) begin
        read_index <= read_index_next;
      end
      if (ring_push) begin
        write_index <= write_index_next;
      end
    end
  end

  // head register
  logic         head_clk;
  logic [159:0] ring_head;

  always_comb begin
    ring_head = fill_data;
    for (int entry = 0; entry < RING_DEPTH; entry++) begin
      if (read_index == 3'(entry)) begin
        ring_head = ring_data[entry];
      end
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (ring_empty) begin
      head_data <= fill_data;
    end else begin
      head_data <= ring_head;
    end
  end

  // ring entries
  for (genvar entry = 0; entry < RING_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [159:0] entry_data;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (ring_push && write_index == 3'(entry)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= fill_data;
    end

    assign ring_data[entry] = entry_data;
  end

  // checks
  logic [2:0]   last_index;
  logic [159:0] tail_data;

  assign last_index = (write_index == 3'd0) ? 3'(RING_DEPTH - 1) : write_index - 3'd1;

  always_comb begin
    tail_data = head_data;
    for (int entry = 0; entry < RING_DEPTH; entry++) begin
      if (!ring_empty && last_index == 3'(entry)) begin
        tail_data = ring_data[entry];
      end
    end
  end

  // written without implication, which some synthesis front ends reject
  fill_held: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(rst_n && fill_valid && !flush) || (head_valid && tail_data == $past(fill_data))
  );

  fill_has_room: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(fill_valid && !flush) || !(head_valid && !pop && ring_count == 3'(RING_DEPTH))
  );

  pop_has_head: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !pop || head_valid
  );

endmodule
