// Reset synchronizers for the chip reset and the configured part resets.
module vtx_reset_ctl (
  input  logic       clk_core,
  input  logic       clk_pix,
  input  logic       clk_link,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       part_pix,
  input  logic       part_dp,
  input  logic [3:0] part_lane,
  output logic       rst_cfg_n,
  output logic       rst_dp_n,
  output logic       rst_pixc_n,
  output logic       rst_pix_n,
  output logic       rst_link_n,
  output logic [3:0] lane_rst_part_n
);

  logic datapath_request_n;
  logic pixel_request_n;

  // RESET REQUESTS
  // part_pix and part_dp are clk_core register outputs, so the gating below cannot glitch.
  // They are scan flops too, so test_mode masks them, or shifted data would reset the
  // synchronizers in their own chains.
  assign datapath_request_n = rst_n & (~part_dp | test_mode);
  assign pixel_request_n    = datapath_request_n & (~part_pix | test_mode);

  // CORE DOMAIN
  vtx_reset_sync u_cfg_sync (
    .clk        (clk_core),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_cfg_n)
  );

  vtx_reset_sync u_dp_sync (
    .clk        (clk_core),
    .arst_n     (datapath_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_dp_n)
  );

  vtx_reset_sync u_pixc_sync (
    .clk        (clk_core),
    .arst_n     (pixel_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_pixc_n)
  );

  // PIXEL DOMAIN
  vtx_reset_sync u_pix_sync (
    .clk        (clk_pix),
    .arst_n     (pixel_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_pix_n)
  );

  // LINK DOMAIN
  vtx_reset_sync u_link_sync (
    .clk        (clk_link),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_link_n)
  );

  // LANE PART RESETS
  always_ff @(posedge clk_core or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      lane_rst_part_n <= 4'd0;
    end else begin
      lane_rst_part_n <= ~(part_lane | {4{part_dp}});
    end
  end

endmodule
