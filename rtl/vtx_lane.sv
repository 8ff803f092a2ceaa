// One link lane: framer, link FIFO, gearbox and credit synchronizer.
module vtx_lane #(
  parameter int LINK_FIFO_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_n,
  input  logic         rst_part_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,     // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         desc_valid,
  input  logic [3:0]   desc_bank,
  input  logic [8:0]   desc_base,
  input  logic [7:0]   desc_words,
  input  logic [7:0]   desc_fill,
  input  logic         desc_sof_init,
  input  logic         desc_eof_term,
  input  logic [191:0] desc_header,

  output logic         rd_en,
  output logic [8:0]   rd_addr,
  output logic [3:0]   rd_bank,
  input  logic [63:0]  rd_data,

  output logic         sent,
  input  logic         abort_req,
  output logic         abort_ack,
  input  logic         link_lr,

  input  logic         credit_in,
  output logic         credit_edge,
  output logic         credit_level,

  output logic [7:0]   link_data,
  output logic         link_k
);

  assign scan_out = '0;

  // RESETS
  logic chip_core_rst_n;
  logic core_rst_n;
  logic link_rst_n;
  logic part_request;
  logic part_link;
  logic flush_link;
  logic flush_core;
  logic link_lr_sync;

  vtx_reset_sync u_chip_reset (
    .clk        (clk_core),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (chip_core_rst_n)
  );

  vtx_reset_sync u_link_reset (
    .clk        (clk_link),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (link_rst_n)
  );

  // LANE RESET HANDSHAKE
  // The request is held until the link side answers, so a pulse of any length
  // reaches the gearbox. The link FIFO keeps its pointers and words, and the
  // gearbox empties it, so the read side never sees the write side change
  // under it. The framer stays in reset until the link side is done.
  always_ff @(posedge clk_core or negedge chip_core_rst_n) begin
    if (!chip_core_rst_n) begin
      part_request <= 1'b0;
    end else begin
      part_request <= (~rst_part_n & ~test_mode) | (part_request & ~flush_core);
    end
  end

  vtx_sync u_part_sync (
    .clk (clk_link),
    .d   (part_request),
    .q   (part_link)
  );

  vtx_sync u_flush_sync (
    .clk (clk_core),
    .d   (flush_link),
    .q   (flush_core)
  );

  // Scan flops drive every term but rst_n, so test_mode masks them, or shifted
  // data would reset this synchronizer's own flops.
  vtx_reset_sync u_core_reset (
    .clk        (clk_core),
    .arst_n     (rst_n & ((rst_part_n & ~part_request & ~flush_core) | test_mode)),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  vtx_sync u_lr_sync (
    .clk (clk_link),
    .d   (link_lr),
    .q   (link_lr_sync)
  );

  // CREDIT
  vtx_credit_sync u_credit (
    .clk          (clk_core),
    .credit_in    (credit_in),
    .credit_edge  (credit_edge),
    .credit_level (credit_level)
  );

  // FRAMER
  logic                             fifo_wr_en;
  logic [66:0]                      fifo_wr_data;
  logic [$clog2(LINK_FIFO_DEPTH):0] fifo_space;

  vtx_framer #(
    .FIFO_DEPTH (LINK_FIFO_DEPTH)
  ) u_framer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_bank     (desc_bank),
    .desc_base     (desc_base),
    .desc_words    (desc_words),
    .desc_fill     (desc_fill),
    .desc_sof_init (desc_sof_init),
    .desc_eof_term (desc_eof_term),
    .desc_header   (desc_header),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_bank       (rd_bank),
    .rd_data       (rd_data),
    .sent          (sent),
    .abort_req     (abort_req),
    .abort_ack     (abort_ack),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_space    (fifo_space)
  );

  // LINK FIFO
  logic [66:0] fifo_rd_data;
  logic        fifo_rd_en;
  logic        fifo_rd_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_wr_full;  // never set, the framer counts its space
  /* verilator lint_on UNUSEDSIGNAL */

  vtx_async_fifo #(
    .WIDTH (67),
    .DEPTH (LINK_FIFO_DEPTH)
  ) u_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (chip_core_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full),
    .wr_space (fifo_space),
    .rd_clk   (clk_link),
    .rd_rst_n (link_rst_n),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_rd_empty),
    .scan_en  (scan_en)
  );

  // GEARBOX
  vtx_gearbox u_gearbox (
    .clk           (clk_link),
    .rst_n         (link_rst_n),
    .part_reset    (part_link),
    .flush         (flush_link),
    .link_lr       (link_lr_sync),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_empty (fifo_rd_empty),
    .fifo_rd_en    (fifo_rd_en),
    .link_data     (link_data),
    .link_k        (link_k)
  );

endmodule
