// Read crossbar from the nine bank outputs to the four lanes.
module vtx_xbar (
  input  logic [3:0][3:0]  rd_bank,
  input  logic [8:0][63:0] bank_dout,
  output logic [3:0][63:0] rd_data
);

  // AND-OR SELECT
  // Selects 9 to 15 match no source and give zero.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rd_data[lane] = 64'd0;
      for (int bank = 0; bank < 9; bank++) begin
        if (rd_bank[lane] == 4'(bank)) begin
          rd_data[lane] = rd_data[lane] | bank_dout[bank];
        end
      end
    end
  end

endmodule
