// Frame descriptor and header words for the issued frame.
module vtx_sched_desc (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [7:0]       cfg_user,
  input  logic             issue_valid,
  input  logic [1:0]       issue_link,
  input  logic [3:0]       issue_bank,
  input  logic [8:0]       issue_select,     // issue_bank one-hot, drives the field multiplexers
  input  logic             issue_frame,
  input  logic [3:0]       link_pass,        // link may still take its descriptor
  input  logic [7:0][9:0]  line_table,
  input  logic [8:0][31:0] container_table,
  input  logic [7:0][2:0]  flags_table,      // {overflow, long, short}
  input  logic [7:0][8:0]  count_table,
  output logic [3:0]       desc_valid_next,
  output logic [3:0]       desc_valid,
  output logic [3:0]       desc_bank,
  output logic [8:0]       desc_base,
  output logic [7:0]       desc_words,
  output logic [7:0]       desc_fill,
  output logic             desc_sof_init,
  output logic             desc_eof_term,
  output logic [191:0]     desc_header
);

  logic        ancillary;
  logic [9:0]  line;
  logic [31:0] container;
  logic [2:0]  flags;
  logic [8:0]  count;
  logic [7:0]  fill;
  logic [12:0] frame_index3;
  logic [31:0] offset;
  logic [7:0]  header_flags;
  logic [15:0] payload_bytes;

  // FIELD SELECT
  // AND-OR multiplexers on a one-hot select keep the wide fan-out off a binary decode
  assign ancillary = issue_select[8];

  always_comb begin
    line = 10'd0;
    container = 32'd0;
    flags = 3'd0;
    count = 9'd0;
    for (int i = 0; i < 8; i++) begin
      line = line | (line_table[i] & {10{issue_select[i]}});
      flags = flags | (flags_table[i] & {3{issue_select[i]}});
      count = count | (count_table[i] & {9{issue_select[i]}});
    end
    for (int i = 0; i < 9; i++) begin
      container = container | (container_table[i] & {32{issue_select[i]}});
    end
  end

  // frame 0 reads words 0..191, frame 1 words 192..383, short lines pad with zero
  always_comb begin
    if (ancillary) begin
      fill = 8'd16;
    end else if (!issue_frame) begin
      fill = (count >= 9'd192) ? 8'd192 : count[7:0];
    end else if (count > 9'd192) begin
      fill = 8'(count - 9'd192);
    end else begin
      fill = 8'd0;
    end
  end

  // offset = line*3072 + frame*1536 = 3*(2*line + frame) << 9
  assign frame_index3 = {2'b00, line, issue_frame} + {1'b0, line, issue_frame, 1'b0};
  assign offset = {10'd0, frame_index3, 9'd0};

  assign header_flags = {3'b000, flags, ancillary, issue_frame};
  assign payload_bytes = ancillary ? 16'd128 : 16'd1536;

  // OUTPUT REGISTERS
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      desc_valid_next[n] = issue_valid & (issue_link == 2'(n)) & link_pass[n];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 4'd0;
    end else begin
      desc_valid <= desc_valid_next;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      desc_bank <= 4'd0;
      desc_base <= 9'd0;
      desc_words <= 8'd0;
      desc_fill <= 8'd0;
      desc_sof_init <= 1'b0;
      desc_eof_term <= 1'b0;
      desc_header <= 192'd0;
    end else if (issue_valid) begin
      desc_bank <= issue_bank;
      desc_base <= issue_frame ? 9'd192 : 9'd0;
      desc_words <= ancillary ? 8'd16 : 8'd192;
      desc_fill <= fill;
      desc_sof_init <= ancillary;
      desc_eof_term <= !ancillary & issue_frame & (line == 10'd767);
      desc_header[63:0] <= {container, header_flags, cfg_user, 8'h61, 8'h44};
      desc_header[127:64] <= {offset, 8'h00, 6'd0, issue_link, 6'd0, line};
      desc_header[191:128] <= {32'd0, payload_bytes, 16'd0};
    end
  end

endmodule
