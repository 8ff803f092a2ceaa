// Frame builder that turns a descriptor into link FIFO words.
module vtx_framer #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        desc_valid,
  input  logic [3:0]                  desc_bank,
  input  logic [8:0]                  desc_base,
  input  logic [7:0]                  desc_words,
  input  logic [7:0]                  desc_fill,
  input  logic                        desc_sof_init,
  input  logic                        desc_eof_term,
  input  logic [191:0]                desc_header,

  output logic                        rd_en,
  output logic [8:0]                  rd_addr,
  output logic [3:0]                  rd_bank,
  input  logic [63:0]                 rd_data,

  output logic                        sent,
  input  logic                        abort_req,
  output logic                        abort_ack,

  output logic                        fifo_wr_en,
  output logic [66:0]                 fifo_wr_data,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_space
);

  typedef enum logic [2:0] {
    KIND_HEADER0,
    KIND_HEADER1,
    KIND_HEADER2,
    KIND_READ,
    KIND_ZERO,
    KIND_CRC,
    KIND_ABORT
  } kind_t;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_HEADER,
    ISSUE_PAYLOAD,
    ISSUE_CRC
  } issue_t;

  localparam logic [2:0] TAG_DATA          = 3'd0;
  localparam logic [2:0] TAG_SOF_INIT      = 3'd1;
  localparam logic [2:0] TAG_SOF_NORMAL    = 3'd2;
  localparam logic [2:0] TAG_EOF_NORMAL    = 3'd3;
  localparam logic [2:0] TAG_EOF_TERMINATE = 3'd4;
  localparam logic [2:0] TAG_ABORT         = 3'd5;

  localparam int STAGES = 4;

  // DESCRIPTOR
  logic         descriptor_clk;
  logic [191:0] header;
  logic         sof_init;
  logic         eof_term;

  vtx_clock_gate u_descriptor_gate (
    .clk     (clk),
    .enable  (desc_valid),
    .scan_en (scan_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
      sof_init <= 1'b0;
      eof_term <= 1'b0;
      rd_bank <= '0;
    end else begin
      header <= desc_header;
      sof_init <= desc_sof_init;
      eof_term <= desc_eof_term;
      rd_bank <= desc_bank;
    end
  end

  // ABORT REQUEST
  logic abort_request;
  logic abort_served;
  logic abort_pending;

  assign abort_pending = abort_request & ~abort_served;

  // ISSUE
  issue_t      phase;
  logic [1:0]  header_index;
  logic [7:0]  payload_left;
  logic [7:0]  fill_left;
  logic [2:0]  in_flight;
  logic        issue;
  kind_t       issue_kind;

  logic [STAGES-1:0] token_valid;
  kind_t             token_kind [STAGES];
  logic              word_valid;
  logic [2:0]        word_tag;
  logic [63:0]       word_data;

  // Every issued word is counted until it is written, so the write is never refused.
  assign in_flight = 3'(token_valid[0]) + 3'(token_valid[1]) + 3'(token_valid[2]) + 3'(token_valid[3]) + 3'(word_valid);
  assign issue = (phase != ISSUE_IDLE) && ($clog2(FIFO_DEPTH)+1)'(in_flight) < fifo_space;

  always_comb begin
    issue_kind = KIND_ZERO;
    if (abort_pending) begin
      issue_kind = KIND_ABORT;
    end else begin
      case (phase)
        ISSUE_HEADER:  issue_kind = kind_t'({1'b0, header_index});
        ISSUE_PAYLOAD: issue_kind = (fill_left != 8'd0) ? KIND_READ : KIND_ZERO;
        ISSUE_CRC:     issue_kind = KIND_CRC;
        default:       issue_kind = KIND_ZERO;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= ISSUE_IDLE;
      header_index <= '0;
      payload_left <= '0;
      fill_left <= '0;
    end else if (desc_valid) begin
      phase <= ISSUE_HEADER;
      header_index <= '0;
      payload_left <= desc_words;
      fill_left <= desc_fill;
    end else if (issue) begin
      if (abort_pending) begin
        phase <= ISSUE_IDLE;
      end else begin
        case (phase)
          ISSUE_HEADER: begin
            header_index <= header_index + 2'd1;
            if (header_index == 2'd2) begin
              phase <= (payload_left == 8'd0) ? ISSUE_CRC : ISSUE_PAYLOAD;
            end
          end
          ISSUE_PAYLOAD: begin
            payload_left <= payload_left - 8'd1;
            if (fill_left != 8'd0) begin
              fill_left <= fill_left - 8'd1;
            end
            if (payload_left == 8'd1) begin
              phase <= ISSUE_CRC;
            end
          end
          default: begin
            phase <= ISSUE_IDLE;
          end
        endcase
      end
    end
  end

  // BANK READ
  // The address is preloaded one below the base, so every read adds one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_en <= issue && (issue_kind == KIND_READ);
      if (desc_valid) begin
        rd_addr <= desc_base - 9'd1;
      end else if (issue && (issue_kind == KIND_READ)) begin
        rd_addr <= rd_addr + 9'd1;
      end
    end
  end

  // READ PIPELINE
  logic [63:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        token_kind[stage] <= KIND_ZERO;
      end
      read_word <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], issue};
      token_kind[0] <= issue_kind;
      for (int stage = 1; stage < STAGES; stage++) begin
        token_kind[stage] <= token_kind[stage-1];
      end
      read_word <= rd_data;
    end
  end

  // WORD AND CRC
  kind_t       kind;
  logic [63:0] payload_word;
  logic [2:0]  tag;
  logic [31:0] crc;
  logic [31:0] crc_next;

  assign kind = token_kind[STAGES-1];

  always_comb begin
    case (kind)
      KIND_HEADER0: payload_word = header[63:0];
      KIND_HEADER1: payload_word = header[127:64];
      KIND_HEADER2: payload_word = header[191:128];
      KIND_READ:    payload_word = read_word;
      default:      payload_word = '0;
    endcase
  end

  // A CRC word still in the pipeline when an abort arrives leaves as the abort.
  always_comb begin
    case (kind)
      KIND_HEADER0: tag = sof_init ? TAG_SOF_INIT : TAG_SOF_NORMAL;
      KIND_CRC:     tag = abort_pending ? TAG_ABORT : (eof_term ? TAG_EOF_TERMINATE : TAG_EOF_NORMAL);
      KIND_ABORT:   tag = TAG_ABORT;
      default:      tag = TAG_DATA;
    endcase
  end

  vtx_crc32 u_crc (
    .crc      (crc),
    .data     (payload_word),
    .crc_next (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_tag <= TAG_DATA;
      word_data <= '0;
      crc <= '1;
    end else begin
      word_valid <= token_valid[STAGES-1];
      word_tag <= tag;
      word_data <= (kind == KIND_CRC) ? {32'h0, ~crc} : payload_word;
      if (desc_valid) begin
        crc <= '1;
      end else if (token_valid[STAGES-1] && (kind < KIND_CRC)) begin
        crc <= crc_next;
      end
    end
  end

  assign fifo_wr_en = word_valid;
  assign fifo_wr_data = {word_tag, word_data};

  // COMPLETION
  logic busy;
  logic frame_end;
  logic abort_done;

  assign frame_end = word_valid && ((word_tag == TAG_EOF_NORMAL) || (word_tag == TAG_EOF_TERMINATE));
  assign abort_done = (word_valid && (word_tag == TAG_ABORT)) || (!busy && abort_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sent <= 1'b0;
      abort_ack <= 1'b0;
      abort_request <= 1'b0;
      abort_served <= 1'b0;
    end else begin
      if (desc_valid) begin
        busy <= 1'b1;
      end else if (frame_end || abort_done) begin
        busy <= 1'b0;
      end
      sent <= frame_end;
      abort_ack <= abort_done;
      abort_request <= abort_req;
      if (abort_done) begin
        abort_served <= 1'b1;
      end else if (!abort_request) begin
        abort_served <= 1'b0;
      end

      assert (!desc_valid || !busy)
        else $error("descriptor while the lane is busy");
      // The pipeline never stalls, so a read reaches the link FIFO five edges after its issue.
      assert (($clog2(FIFO_DEPTH)+1)'(in_flight) <= fifo_space)
        else $error("link FIFO write refused, read issue to write exceeds six cycles");
    end
  end

endmodule
