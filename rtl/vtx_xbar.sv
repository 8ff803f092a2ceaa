// Read crossbar from the nine bank outputs to the four lanes.
module vtx_xbar (
  input  logic             clk_core,
  input  logic             rst_dp_n,
  input  logic [3:0][3:0]  rd_bank,
  input  logic [8:0][63:0] bank_dout,
  output logic [3:0][63:0] rd_data
);

  logic [3:0][8:0] select;   // one-hot bank per lane

  // SELECT REGISTERS
  // A lane loads rd_bank with its descriptor, four cycles ahead of its first read, so a
  // decoded copy registered here removes the lane-to-crossbar wire from the data cycle.
  // Selects 9 to 15 decode to no source and give zero.
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      select <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 9; bank++) begin
          select[lane][bank] <= (rd_bank[lane] == 4'(bank));
        end
      end
    end
  end

  // AND-OR SELECT
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rd_data[lane] = 64'd0;
      for (int bank = 0; bank < 9; bank++) begin
        rd_data[lane] = rd_data[lane] | ({64{select[lane][bank]}} & bank_dout[bank]);
      end
    end
  end

endmodule
