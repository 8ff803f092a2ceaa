// Pixel bus capture, run detection and packing into pixel FIFO entries.
module vtx_pix_capture (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic [23:0] pix_rgb,
  input  logic        pix_de,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pix_hsync,          // lines are delimited by pix_de alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pix_vsync,
  input  logic        fifo_full,
  output logic        fifo_wr_en,
  output logic [67:0] fifo_wr_data
);

  localparam logic [1:0] KIND_PIXEL  = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  // INPUT REGISTERS

  logic [23:0] rgb;
  logic        de;
  logic        vsync;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      rgb   <= '0;
      de    <= 1'b1;                      // not a low sample, see armed
      vsync <= 1'b0;
    end else begin
      rgb   <= pix_rgb;
      de    <= pix_de;
      vsync <= pix_vsync;
    end
  end

  // RUN DETECTION

  logic armed;                            // pix_de seen low since reset
  logic in_run;
  logic run_config;
  logic vsync_last;
  logic frame_pending;                    // pix_vsync fell, no line since

  logic pixel;
  logic config_pixel;
  logic line_pixel;
  logic run_start;
  logic run_end;
  logic vsync_fall;

  // A run already under way when reset ends is ignored, so the first run
  // taken is a whole one.
  assign pixel        = de & armed;
  assign run_start    = pixel & ~in_run;
  assign run_end      = in_run & ~de;
  assign config_pixel = pixel & (in_run ? run_config : vsync);
  assign line_pixel   = pixel & ~config_pixel;
  assign vsync_fall   = vsync_last & ~vsync;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      armed         <= 1'b0;
      in_run        <= 1'b0;
      run_config    <= 1'b0;
      vsync_last    <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      armed      <= armed | ~de;
      in_run     <= pixel;
      vsync_last <= vsync;

      if (run_start) begin
        run_config <= vsync;
      end

      if (run_start & ~vsync) begin
        frame_pending <= 1'b0;
      end else if (vsync_fall) begin
        frame_pending <= 1'b1;
      end
    end
  end

  // PACKER

  logic [2:0]  phase;                     // pixel of the current group of eight
  logic [55:0] pack;                      // bytes not yet in a full word
  logic        line_frame;
  logic        word_first;                // next word is word 0 of the line
  logic        config_held;               // config pixel waiting in pack
  logic        config_first;

  logic        word_valid;
  logic [63:0] word;

  always_comb begin
    word_valid = 1'b0;
    word       = {8'd0, pack};

    if (line_pixel) begin
      case (phase)
        3'd2: begin
          word_valid = 1'b1;
          word       = {rgb[15:0], pack[47:0]};
        end
        3'd5: begin
          word_valid = 1'b1;
          word       = {rgb[7:0], pack[55:0]};
        end
        3'd7: begin
          word_valid = 1'b1;
          word       = {rgb, pack[39:0]};
        end
        default: begin
          word_valid = 1'b0;
        end
      endcase
    end

    // partial last word, unused bytes already zero
    if (run_end & ~run_config & (phase != 3'd0)) begin
      word_valid = 1'b1;
    end
  end

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      phase        <= 3'd0;
      pack         <= '0;
      line_frame   <= 1'b0;
      word_first   <= 1'b0;
      config_held  <= 1'b0;
      config_first <= 1'b0;
    end else begin
      config_held  <= config_pixel;
      config_first <= config_pixel & ~in_run;

      if (run_start) begin
        line_frame <= frame_pending | vsync_fall;
      end

      if (run_start & ~vsync) begin
        word_first <= 1'b1;
      end else if (word_valid) begin
        word_first <= 1'b0;
      end

      if (run_end) begin
        phase <= 3'd0;
      end else if (line_pixel) begin
        phase <= phase + 3'd1;
      end

      // config pixels wait here one cycle so that they never meet the end
      // entry of a line that ended one clock before their run started
      if (config_pixel) begin
        pack <= {32'd0, rgb};
      end else if (line_pixel) begin
        case (phase)
          3'd0: pack <= {32'd0, rgb};
          3'd1: pack <= {8'd0, rgb, pack[23:0]};
          3'd2: pack <= {48'd0, rgb[23:16]};
          3'd3: pack <= {24'd0, rgb, pack[7:0]};
          3'd4: pack <= {rgb, pack[31:0]};
          3'd5: pack <= {40'd0, rgb[23:8]};
          3'd6: pack <= {16'd0, rgb, pack[15:0]};
          default: pack <= '0;
        endcase
      end
    end
  end

  // END OF RUN AND OVERFLOW

  logic       end_due;                    // run ended last cycle
  logic       run_overflow;               // an entry of this run was dropped
  logic [1:0] owed;                       // end entries held back by a full FIFO
  logic       owed_overflow;              // flag of the oldest held end entry

  logic end_now;
  logic end_flag;
  logic data_valid;
  logic data_dropped;
  logic end_written;

  assign end_now      = end_due | (owed != 2'd0);
  assign end_flag     = (owed != 2'd0) ? owed_overflow : run_overflow;
  assign data_valid   = word_valid | config_held;
  assign data_dropped = data_valid & (end_now | fifo_full);
  assign end_written  = end_now & ~fifo_full;

  // Once one end entry is held back, every later run loses entries to it, so
  // the end entries queued behind it all carry the overflow flag.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      end_due       <= 1'b0;
      run_overflow  <= 1'b0;
      owed          <= 2'd0;
      owed_overflow <= 1'b0;
    end else begin
      end_due <= run_end;

      if (end_due) begin
        run_overflow <= 1'b0;
      end else if (data_dropped) begin
        run_overflow <= 1'b1;
      end

      if (end_due & ~end_written & (owed != 2'd3)) begin
        owed <= owed + 2'd1;
      end else if (~end_due & end_written) begin
        owed <= owed - 2'd1;
      end

      if ((owed == 2'd0) & end_due & ~end_written) begin
        owed_overflow <= run_overflow;
      end else if ((owed != 2'd0) & end_written) begin
        owed_overflow <= 1'b1;
      end
    end
  end

  // FIFO WRITE

  // A run that has lost an entry drops the rest of its entries too, so that
  // no later word is stored at a wrong address.
  assign fifo_wr_en = (end_now | (data_valid & ~run_overflow)) & ~fifo_full;

  // a held config pixel sits in pack, so word carries it zero-extended
  always_comb begin
    if (end_now) begin
      fifo_wr_data = {end_flag, 1'b0, KIND_END, 64'd0};
    end else if (config_held) begin
      fifo_wr_data = {1'b0, config_first, KIND_CONFIG, word};
    end else begin
      fifo_wr_data = {word_first & line_frame, word_first, KIND_PIXEL, word};
    end
  end

endmodule
