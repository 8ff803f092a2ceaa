// Asynchronous FIFO with Gray pointers and first-word fall-through.
module vtx_async_fifo #(
  parameter int WIDTH = 68,
  parameter int DEPTH = 16
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  output logic [$clog2(DEPTH):0] wr_space,
  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty,
  input  logic                   scan_en
);

  localparam int ADDRESS = $clog2(DEPTH);

  typedef logic [ADDRESS:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t to_binary(pointer_t gray);
    pointer_t value;
    value[ADDRESS] = gray[ADDRESS];
    for (int bit_index = ADDRESS - 1; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // The one-bit rule is checked where each pointer is launched, because a
  // destination slower than its source can see two steps in one edge.

  // WRITE SIDE
  pointer_t wr_binary;
  pointer_t wr_gray;
  pointer_t wr_binary_next;
  pointer_t wr_gray_next;
  pointer_t wr_level;
  pointer_t rd_gray;
  pointer_t rd_gray_capture;
  pointer_t rd_gray_sync;
  logic     wr_push;

  assign wr_level = wr_binary - to_binary(rd_gray_sync);
  assign wr_full = wr_level[ADDRESS];
  assign wr_space = pointer_t'(DEPTH) - wr_level;
  assign wr_push = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + pointer_t'(wr_push);
  assign wr_gray_next = to_gray(wr_binary_next);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;

      // one-bit rule at the launching register
      assert ($countones(wr_gray_next ^ wr_gray) <= 1)
        else $error("write Gray pointer changed by more than one bit");
      assert (wr_level <= pointer_t'(DEPTH))
        else $error("write side sees more than DEPTH entries");
    end
  end

  // Reset flops rather than vtx_sync, so that a side leaving reset sees the
  // other pointer at its reset value at once instead of a stale copy.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_capture <= '0;
      rd_gray_sync <= '0;
    end else begin
      rd_gray_capture <= rd_gray;
      rd_gray_sync <= rd_gray_capture;
    end
  end

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    vtx_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (wr_push && (wr_binary[ADDRESS-1:0] == ADDRESS'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        word <= '0;
      end else begin
        word <= wr_data;
      end
    end

    assign storage[entry] = word;
  end

  // READ SIDE
  pointer_t rd_binary;
  pointer_t rd_binary_next;
  pointer_t rd_gray_next;
  pointer_t rd_level;
  pointer_t wr_gray_capture;
  pointer_t wr_gray_sync;
  logic     rd_pop;

  assign rd_level = to_binary(wr_gray_sync) - rd_binary;
  assign rd_empty = (rd_gray == wr_gray_sync);
  assign rd_pop = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + pointer_t'(rd_pop);
  assign rd_gray_next = to_gray(rd_binary_next);
  assign rd_data = storage[rd_binary[ADDRESS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_gray_next;

      // one-bit rule at the launching register
      assert ($countones(rd_gray_next ^ rd_gray) <= 1)
        else $error("read Gray pointer changed by more than one bit");
      assert (rd_level <= pointer_t'(DEPTH))
        else $error("read side sees more than DEPTH entries");
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_capture <= '0;
      wr_gray_sync <= '0;
    end else begin
      wr_gray_capture <= wr_gray;
      wr_gray_sync <= wr_gray_capture;
    end
  end

endmodule
