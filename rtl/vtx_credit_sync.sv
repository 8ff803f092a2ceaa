// Credit pin synchronizer with a rising-edge detector.
module vtx_credit_sync (
  input  logic clk,
  input  logic credit_in,
  output logic credit_edge,
  output logic credit_level
);

  logic previous;

  vtx_sync u_sync (
    .clk (clk),
    .d   (credit_in),
    .q   (credit_level)
  );

  // No reset, so a line held high through reset release is not an edge.
  always_ff @(posedge clk) begin
    previous <= credit_level;
  end

  assign credit_edge = credit_level & ~previous;

endmodule
