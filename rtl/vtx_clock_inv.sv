// Clock inverter for the forwarded link clock.
module vtx_clock_inv (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_4 u_inv (
    .A (clk),
    .Y (clk_n)
  );

endmodule
