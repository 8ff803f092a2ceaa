// Link output registers beside the pads, with scan output multiplexers.
module vtx_link_out (
  input  logic            clk_link,
  input  logic            rst_link_n,
  input  logic            test_mode,
  input  logic [3:0][7:0] lane_data,
  input  logic [3:0]      lane_k,
  input  logic [26:0]     scan_out,
  output logic [31:0]     link_data,
  output logic [3:0]      link_k,
  output logic            link_clk_fwd
);

  logic [31:0] data_q;
  logic [3:0]  k_q;

  // OUTPUT REGISTERS
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      data_q <= 32'd0;
      k_q    <= 4'd0;
    end else begin
      data_q <= lane_data;
      k_q    <= lane_k;
    end
  end

  // SCAN OUTPUT MULTIPLEXERS
  // Chains 27 to 35 do not exist, so those pads show the register in test mode too.
  assign link_data[26:0]  = test_mode ? scan_out : data_q[26:0];
  assign link_data[31:27] = data_q[31:27];
  assign link_k           = k_q;

  // FORWARDED CLOCK
  vtx_clock_inv u_link_fwd (
    .clk   (clk_link),
    .clk_n (link_clk_fwd)
  );

endmodule
