// every SRAM macro write must carry the entry that the reference model committed to that
// lane's bank one edge before, because a commit loads the macro input registers. The probes
// are bound into the macro models, which the sign-off bench may not reach, so this file is
// listed in tb/bench.f only.

bind lane_aggregator_tb macro_write_check u_macro_write_check (
  .core_clk (core_clk),
  .checking (checking)
);

bind fakeram_256x64 macro_write_probe #(.WIDTH(64)) u_write_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

bind fakeram7_256x32 macro_write_probe #(.WIDTH(32)) u_write_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

module macro_write_check (
  input logic core_clk,
  input bit   checking
);

  localparam int MACROS = 18;

  int           probes;
  bit           probes_checked;
  bit           written [3][2][3];
  bit           enable_known [3][2][3];
  logic [7:0]   written_address [3][2][3];
  logic [63:0]  written_data [3][2][3];
  int           model_count [3];
  bit           commit_pending [3];
  int           commit_entry [3];
  logic [159:0] commit_data [3];
  int           committed [3][2];
  int           writes [3][2][3];

  initial begin
    probes = 0;
    probes_checked = 1'b0;
    for (int lane = 0; lane < 3; lane++) begin
      model_count[lane] = 0;
      commit_pending[lane] = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        committed[lane][bank] = 0;
        for (int part = 0; part < 3; part++) begin
          written[lane][bank][part] = 1'b0;
          writes[lane][bank][part] = 0;
        end
      end
    end
  end

  function automatic string part_name(input int part);
    case (part)
      0:       return "lo";
      1:       return "hi";
      default: return "sb";
    endcase
  endfunction

  function automatic string part_names(input bit [2:0] parts);
    string names;
    names = "";
    for (int part = 0; part < 3; part++)
      if (parts[part])
        names = {names, names == "" ? "" : " ", part_name(part)};
    return names;
  endfunction

  function automatic bit in_range(input int lane, input int bank, input int part);
    return lane >= 0 && lane < 3 && bank >= 0 && bank < 2 && part >= 0 && part < 3;
  endfunction

  // probe calls
  function automatic void bound(input string path, input int lane, input int bank, input int part);
    if (in_range(lane, bank, part))
      probes++;
    else
      lane_aggregator_tb.fail($sformatf("macro %s: no lane, bank and part in its name", path));
  endfunction

  function automatic void write(input int lane, input int bank, input int part, input bit known,
                                input logic [7:0] address, input logic [63:0] data);
    if (!in_range(lane, bank, part))
      return;
    written[lane][bank][part]         = 1'b1;
    enable_known[lane][bank][part]    = known;
    written_address[lane][bank][part] = address;
    written_data[lane][bank][part]    = data;
  endfunction

  // writes of the last edge against the model's commit of the edge before
  function automatic void check_lane(input int lane);
    for (int bank = 0; bank < 2; bank++) begin
      bit          expected;
      bit [2:0]    parts;
      logic [63:0] slice;
      expected = commit_pending[lane] && commit_entry[lane] % 2 == bank;
      parts    = {written[lane][bank][2], written[lane][bank][1], written[lane][bank][0]};
      if (expected)
        committed[lane][bank]++;
      for (int part = 0; part < 3; part++)
        if (parts[part])
          writes[lane][bank][part]++;

      if (parts != 3'b000 && !expected) begin
        lane_aggregator_tb.fail($sformatf("macro write without a committed entry: lane %0d bank %0d (%s) at address %0d",
                                          lane, bank, part_names(parts), written_address[lane][bank][0]));
        continue;
      end
      if (!expected)
        continue;
      if (parts != 3'b111) begin
        lane_aggregator_tb.fail($sformatf("entry %0d committed to lane %0d, but bank %0d macros (%s) were not written",
                                          commit_entry[lane], lane, bank, part_names(~parts)));
        continue;
      end

      for (int part = 0; part < 3; part++) begin
        slice = part == 2 ? 64'(commit_data[lane][159:128]) : commit_data[lane][64*part +: 64];
        if (!enable_known[lane][bank][part])
          lane_aggregator_tb.fail($sformatf("lane %0d bank %0d %s macro: unknown chip or write enable",
                                            lane, bank, part_name(part)));
        else if (written_address[lane][bank][part] !== 8'(commit_entry[lane] >> 1))
          lane_aggregator_tb.fail($sformatf("entry %0d of lane %0d written to bank %0d %s macro at address %0d",
                                            commit_entry[lane], lane, bank, part_name(part),
                                            written_address[lane][bank][part]));
        else if (written_data[lane][bank][part] !== slice)
          lane_aggregator_tb.fail($sformatf("entry %0d of lane %0d: bank %0d %s macro written with %0h, expected %0h",
                                            commit_entry[lane], lane, bank, part_name(part),
                                            written_data[lane][bank][part], slice));
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking && !probes_checked) begin
      probes_checked = 1'b1;
      if (probes != MACROS)
        lane_aggregator_tb.fail($sformatf("write probes in %0d SRAM macros, expected %0d", probes, MACROS));
    end

    for (int lane = 0; lane < 3; lane++) begin
      int count;
      if (checking)
        check_lane(lane);

      // the model's commit of this edge, which the macros write at the next
      count = lane_aggregator_tb.g_model[0].u_model.write_count[lane];
      commit_pending[lane] = count == model_count[lane] + 1;
      if (commit_pending[lane]) begin
        commit_entry[lane] = model_count[lane] % 512;
        commit_data[lane]  = lane_aggregator_tb.g_model[0].u_model.memory[lane][commit_entry[lane]];
      end
      model_count[lane] = count;

      for (int bank = 0; bank < 2; bank++)
        for (int part = 0; part < 3; part++)
          written[lane][bank][part] = 1'b0;
    end
  end

  // totals, printed after the verdict since finish_run cannot call into this file
  final begin
    string figures;
    figures = "";
    for (int lane = 0; lane < 3; lane++)
      figures = {figures, $sformatf("%s%0d on lane %0d", lane == 0 ? "" : ", ",
                                    committed[lane][0] + committed[lane][1], lane)};
    $display("note macro writes: committed entries %s, each compared with its three macro writes", figures);
  end

endmodule

// write probe in each SRAM macro model
module macro_write_probe #(
  parameter int WIDTH = 64
) (
  input wire             clk,
  input wire             ce_in,
  input wire             we_in,
  input wire [7:0]       addr_in,
  input wire [WIDTH-1:0] wd_in
);

  int lane;
  int bank;
  int part;

  // the lane, bank and part come from the instance name, which the flat netlists keep
  initial begin
    string path;
    path = $sformatf("%m");
    lane = -1;
    bank = -1;
    part = -1;
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[")
        lane = path.substr(i + 7, i + 7).atoi();
      if (path.substr(i, i + 5) == "u_bank" && path.substr(i + 7, i + 7) == "_") begin
        bank = path.substr(i + 6, i + 6).atoi();
        case (path.substr(i + 8, i + 9))
          "lo":    part = 0;
          "hi":    part = 1;
          "sb":    part = 2;
          default: part = -1;
        endcase
      end
    end
    // registered at the first edge, after the bench has started
    @(posedge clk);
    lane_aggregator_tb.u_macro_write_check.bound(path, lane, bank, part);
  end

  always @(posedge clk)
    if (ce_in !== 1'b0 && we_in !== 1'b0)
      lane_aggregator_tb.u_macro_write_check.write(lane, bank, part, ce_in === 1'b1 && we_in === 1'b1,
                                                   addr_in, 64'(wd_in));

endmodule
