module register_slice (
  input  logic        apb_pclk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  // protection attributes have no effect on this slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic transfer;
  logic launch;
  logic fail;
  logic complete;

  synchronizer u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // a new request waits for the acknowledge of the last one to fall
  assign transfer = apb_psel & ~(apb_penable & apb_pready);
  assign fail     = transfer & core_in_reset;
  assign launch   = transfer & ~request & ~acknowledge_sync & ~core_in_reset;
  assign complete = request & acknowledge_sync & ~core_in_reset;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (fail || complete) begin
      request <= 1'b0;
    end
  end

  // held access
  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      request_write   <= apb_pwrite;
      request_address <= apb_paddr;
      request_wdata   <= apb_pwdata;
      request_strobe  <= apb_pstrb;
    end
  end

  // response, taken only in the cycle of the acknowledge edge
  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= fail | complete;
      if (complete) begin
        apb_pslverr <= response_error;
        apb_prdata  <= response_rdata;
      end else begin
        apb_pslverr <= fail;
        if (fail) begin
          apb_prdata <= '0;
        end
      end
    end
  end

endmodule
