// Link byte gearbox with ordered sets and a running-disparity tracker.
module vtx_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        part_reset,
  output logic        flush,
  input  logic        link_lr,

  input  logic [66:0] fifo_rd_data,
  input  logic        fifo_rd_empty,
  output logic        fifo_rd_en,

  output logic [7:0]  link_data,
  output logic        link_k
);

  typedef enum logic [2:0] {
    UNIT_IDLE,
    UNIT_LR,
    UNIT_SOF,
    UNIT_WORD_LOW,
    UNIT_WORD_HIGH,
    UNIT_CRC,
    UNIT_EOF
  } unit_t;

  // SOF and EOF forms
  localparam logic [1:0] FORM_NORMAL  = 2'd0;
  localparam logic [1:0] FORM_INITIAL = 2'd1;
  localparam logic [1:0] FORM_ABORT   = 2'd2;

  localparam logic [2:0] TAG_DATA          = 3'd0;
  localparam logic [2:0] TAG_SOF_INIT      = 3'd1;
  localparam logic [2:0] TAG_SOF_NORMAL    = 3'd2;
  localparam logic [2:0] TAG_EOF_NORMAL    = 3'd3;
  localparam logic [2:0] TAG_EOF_TERMINATE = 3'd4;
  localparam logic [2:0] TAG_ABORT         = 3'd5;

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [2:0] FILL_SETS = 3'd6;

  function automatic logic disparity_flip(logic [7:0] value, logic k);
    logic six_unbalanced;
    logic four_unbalanced;
    case (value[4:0])
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
      5'd24, 5'd27, 5'd29, 5'd30, 5'd31: six_unbalanced = 1'b1;
      default:                            six_unbalanced = 1'b0;
    endcase
    four_unbalanced = (value[7:5] == 3'd0) || (value[7:5] == 3'd4) || (value[7:5] == 3'd7);
    // K28.5 is the only control character sent and it always flips
    return k || (six_unbalanced ^ four_unbalanced);
  endfunction

  logic [1:0] byte_phase;
  unit_t      unit;
  logic [1:0] form;
  logic [2:0] fill_sets;
  logic       disparity;  // high when positive

  logic [2:0]  head_tag;
  logic [63:0] head_word;
  logic        head_sof;

  assign head_tag = fifo_rd_data[66:64];
  assign head_word = fifo_rd_data[63:0];
  assign head_sof = (head_tag == TAG_SOF_INIT) || (head_tag == TAG_SOF_NORMAL);

  // LANE RESET
  // A lane reset ends the frame, then empties the FIFO while the link idles.
  // The flush outlasts the reset until the FIFO is empty, and the framer
  // stays in reset until it ends.
  logic in_reset;
  logic flush_pop;

  assign in_reset = part_reset | flush;
  assign flush_pop = in_reset && !fifo_rd_empty
                     && ((unit == UNIT_IDLE) || (unit == UNIT_LR) || (unit == UNIT_EOF));

  // NEXT UNIT
  // Units are four bytes long and a word takes two, so a part reset always
  // meets a four-byte boundary within four cycles.
  unit_t      unit_next;
  logic [1:0] form_next;
  logic       discard;

  always_comb begin
    unit_next = unit;
    form_next = form;
    discard = 1'b0;
    if (byte_phase == 2'd0) begin
      case (unit)
        UNIT_SOF,
        UNIT_WORD_LOW: begin
          unit_next = in_reset ? UNIT_EOF : ((unit == UNIT_SOF) ? UNIT_WORD_LOW : UNIT_WORD_HIGH);
          form_next = FORM_ABORT;
        end
        UNIT_WORD_HIGH: begin
          unit_next = UNIT_EOF;
          form_next = FORM_ABORT;
          if (!in_reset && !fifo_rd_empty) begin
            case (head_tag)
              TAG_DATA: begin
                unit_next = UNIT_WORD_LOW;
              end
              TAG_EOF_NORMAL: begin
                unit_next = UNIT_CRC;
                form_next = FORM_NORMAL;
              end
              TAG_EOF_TERMINATE: begin
                unit_next = UNIT_CRC;
                form_next = FORM_INITIAL;
              end
              TAG_ABORT: begin
                discard = 1'b1;
              end
              default: begin
                // a SOF stays at the head for the next frame
              end
            endcase
          end
        end
        UNIT_CRC: begin
          unit_next = UNIT_EOF;
          if (in_reset) begin
            form_next = FORM_ABORT;
          end
        end
        default: begin
          if (!in_reset && !fifo_rd_empty && head_sof && (fill_sets == FILL_SETS)) begin
            unit_next = UNIT_SOF;
            form_next = (head_tag == TAG_SOF_INIT) ? FORM_INITIAL : FORM_NORMAL;
          end else begin
            unit_next = (link_lr && !in_reset) ? UNIT_LR : UNIT_IDLE;
            discard = !fifo_rd_empty && !head_sof;
          end
        end
      endcase
    end
  end

  // Words leave the FIFO after their last byte, an abort or a stray entry at once.
  assign fifo_rd_en = discard || flush_pop
                      || ((byte_phase == 2'd3) && ((unit == UNIT_WORD_HIGH) || (unit == UNIT_CRC)));

  // BYTE SELECT
  logic [7:0] word_byte;
  logic [7:0] byte_value;
  logic       byte_k;

  assign word_byte = head_word[{unit_next == UNIT_WORD_HIGH, byte_phase, 3'b000} +: 8];

  always_comb begin
    byte_value = word_byte;
    byte_k = 1'b0;
    case (unit_next)
      UNIT_IDLE: begin
        case (byte_phase)
          2'd0:    byte_value = K28_5;
          2'd1:    byte_value = 8'h95;
          default: byte_value = 8'hB5;
        endcase
      end
      UNIT_LR: begin
        case (byte_phase)
          2'd0:    byte_value = K28_5;
          2'd2:    byte_value = 8'hBF;
          default: byte_value = 8'h49;
        endcase
      end
      UNIT_SOF: begin
        case (byte_phase)
          2'd0:    byte_value = K28_5;
          2'd1:    byte_value = 8'hB5;
          default: byte_value = (form_next == FORM_INITIAL) ? 8'h56 : 8'h36;
        endcase
      end
      UNIT_EOF: begin
        // the K28.5 has already flipped the disparity, so positive means it was negative before
        case (byte_phase)
          2'd0:    byte_value = K28_5;
          2'd1:    byte_value = disparity ? 8'h95 : 8'hB5;
          default: begin
            case (form_next)
              FORM_NORMAL:  byte_value = 8'hD5;
              FORM_INITIAL: byte_value = 8'h75;
              default:      byte_value = 8'hF5;
            endcase
          end
        endcase
      end
      default: begin
        byte_value = word_byte;
      end
    endcase
    if ((byte_phase == 2'd0) && (unit_next != UNIT_WORD_LOW) && (unit_next != UNIT_WORD_HIGH) && (unit_next != UNIT_CRC)) begin
      byte_k = 1'b1;
    end
  end

  // OUTPUT AND STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_phase <= '0;
      unit <= UNIT_IDLE;
      form <= FORM_NORMAL;
      fill_sets <= '0;
      disparity <= 1'b0;
      flush <= 1'b0;
      link_data <= '0;
      link_k <= 1'b0;
    end else begin
      byte_phase <= byte_phase + 2'd1;
      flush <= part_reset | (flush & !fifo_rd_empty);
      unit <= unit_next;
      form <= form_next;
      link_data <= byte_value;
      link_k <= byte_k;
      disparity <= disparity ^ disparity_flip(byte_value, byte_k);
      if (byte_phase == 2'd0) begin
        if ((unit_next == UNIT_EOF) || (unit_next == UNIT_LR)) begin
          fill_sets <= '0;
        end else if ((unit_next == UNIT_IDLE) && (fill_sets != FILL_SETS)) begin
          fill_sets <= fill_sets + 3'd1;
        end
      end
    end
  end

endmodule
