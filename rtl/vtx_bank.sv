// Line store bank with its owner register and read output register.
module vtx_bank (
  input  logic            clk_core,
  input  logic            rst_dp_n,
  input  logic            scan_en,
  input  logic            owner_valid,
  input  logic [1:0]      owner_lane,
  input  logic            wr_en,
  input  logic [8:0]      wr_addr,
  input  logic [63:0]     wr_data,
  input  logic [3:0]      rd_en,
  input  logic [3:0][8:0] rd_addr,
  output logic [63:0]     dout
);

  logic        owned;
  logic [1:0]  lane;
  logic        owned_read;
  logic        sram_enable;
  logic [8:0]  sram_addr;
  logic [63:0] sram_rdata;
  logic        read_issued;
  logic        dout_clock;

  // OWNER REGISTER
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      owned <= 1'b0;
      lane  <= 2'd0;
    end else begin
      owned <= owner_valid;
      lane  <= owner_lane;
    end
  end

  // SRAM INPUT MULTIPLEXER
  assign owned_read  = owned & rd_en[lane];
  assign sram_enable = wr_en | owned_read;
  assign sram_addr   = wr_en ? wr_addr : rd_addr[lane];

  vtx_sram u_sram (
    .clk    (clk_core),
    .enable (sram_enable),
    .write  (wr_en),
    .addr   (sram_addr),
    .wdata  (wr_data),
    .rdata  (sram_rdata)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= owned_read & ~wr_en;
      assert (!(wr_en && owned_read)) else $error("vtx_bank: write and owned read in the same cycle");
    end
  end

  vtx_clock_gate u_dout_gate (
    .clk     (clk_core),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (dout_clock)
  );

  always_ff @(posedge dout_clock or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      dout <= 64'd0;
    end else begin
      dout <= sram_rdata;
    end
  end

endmodule
