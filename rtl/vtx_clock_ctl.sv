// Clock selection between functional clocks and scan shift.
module vtx_clock_ctl (
  input  logic clk_core_in,
  input  logic clk_pix_in,
  input  logic clk_link_in,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_core,
  output logic clk_pix,
  output logic clk_link
);

  logic shift;

  // Capture keeps each domain on its own pad clock, so only shift selects clk_core.
  assign shift    = test_mode & scan_en;
  assign clk_core = clk_core_in;

  vtx_clock_mux u_pix_mux (
    .clk_func    (clk_pix_in),
    .clk_test    (clk_core_in),
    .select_test (shift),
    .clk_out     (clk_pix)
  );

  vtx_clock_mux u_link_mux (
    .clk_func    (clk_link_in),
    .clk_test    (clk_core_in),
    .select_test (shift),
    .clk_out     (clk_link)
  );

endmodule
