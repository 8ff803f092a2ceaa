// Reset synchronizer with asynchronous assertion and synchronous release.
module vtx_reset_sync (
  input  logic clk,
  input  logic arst_n,      // combined asynchronous reset request
  input  logic test_mode,
  input  logic test_rst_n,  // raw chip reset, used directly in test mode
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan needs every reset under direct pin control
  assign rst_n = test_mode ? test_rst_n : stage2;

endmodule
