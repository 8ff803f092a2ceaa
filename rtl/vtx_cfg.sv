// Configuration packet parser, registers and part reset pulses.
module vtx_cfg (
  input  logic        clk_core,
  input  logic        rst_cfg_n,
  input  logic        rst_dp_n,
  input  logic        pf_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [67:0] pf_entry,           // config pixels use bits 23:0 only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] cfg_timeout,
  output logic [7:0]  cfg_user,
  output logic [7:0]  cfg_irq_mask,
  output logic [7:0]  irq_clear,
  output logic        part_pix,
  output logic        part_dp,
  output logic [3:0]  part_lane,
  output logic [3:0]  part_restart,
  output logic        ev_cfg_good,
  output logic        ev_cfg_bad
);

  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;
  localparam logic [7:0] CODE        = 8'hC3;

  localparam logic [7:0] ADDR_TIMEOUT   = 8'h00;
  localparam logic [7:0] ADDR_USER      = 8'h01;
  localparam logic [7:0] ADDR_IRQ_MASK  = 8'h02;
  localparam logic [7:0] ADDR_IRQ_CLEAR = 8'h03;
  localparam logic [7:0] ADDR_RESET     = 8'h04;
  localparam logic [7:0] ADDR_RESTART   = 8'h05;

  // PACKET PARSER

  logic        config_pixel;
  logic        run_end;
  logic [23:0] pixel;

  assign pixel        = pf_entry[23:0];
  assign config_pixel = pf_valid & ~part_pix & (pf_entry[65:64] == KIND_CONFIG);
  assign run_end      = pf_valid & ~part_pix & (pf_entry[65:64] == KIND_END);

  logic        open;                      // packet in progress
  logic        header_ok;
  logic [2:0]  writes;                    // writes announced by pixel 0
  logic [2:0]  pixels;                    // pixels so far, stops at 7
  logic [23:0] parity;                    // XOR of the pixels so far

  logic header;
  logic good;

  assign header = config_pixel & pf_entry[66];
  assign good   = header_ok
                & ~pf_entry[67]
                & (pixels == writes + 3'd2)
                & (parity == 24'hFFFFFF);

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      open        <= 1'b0;
      header_ok   <= 1'b0;
      writes      <= 3'd0;
      pixels      <= 3'd0;
      parity      <= 24'd0;
      ev_cfg_good <= 1'b0;
      ev_cfg_bad  <= 1'b0;
    end else begin
      ev_cfg_good <= run_end & open & good;
      ev_cfg_bad  <= run_end & open & ~good;

      if (header) begin
        open      <= 1'b1;
        header_ok <= (pixel[23:16] == CODE)
                   & (pixel[15:4] == 12'd0)
                   & (pixel[3:0] != 4'd0)
                   & (pixel[3:0] <= 4'd4);
        writes    <= pixel[2:0];
        pixels    <= 3'd1;
        parity    <= pixel;
      end else if (config_pixel) begin
        parity <= parity ^ pixel;
        if (pixels != 3'd7) begin
          pixels <= pixels + 3'd1;
        end
      end else if (run_end | part_pix) begin
        // a packet cut by a pixel path reset is dropped without a count
        open <= 1'b0;
      end
    end
  end

  // WRITE BUFFER

  // Pixel i of the next packet lands in slot i-1 no earlier than the cycle
  // after slot i-1 of this packet has been applied, so one buffer is enough.
  logic [23:0] slot [4];
  logic [2:0]  apply_left;
  logic [1:0]  apply_index;

  always_ff @(posedge clk_core or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      for (int i = 0; i < 4; i++) begin
        slot[i] <= 24'd0;
      end
    end else if (config_pixel & ~header & (pixels <= 3'd4)) begin
      slot[pixels[1:0] - 2'd1] <= pixel;
    end
  end

  // APPLY SEQUENCER

  // Kept on the configuration reset, so a packet that starts a datapath
  // reset still applies the writes that follow it.
  logic       apply;
  logic [7:0] address;
  logic [15:0] value;

  assign apply   = apply_left != 3'd0;
  assign address = slot[apply_index][23:16];
  assign value   = slot[apply_index][15:0];

  always_ff @(posedge clk_core or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      apply_left  <= 3'd0;
      apply_index <= 2'd0;
    end else begin
      if (run_end & open & good) begin
        apply_left  <= writes;
        apply_index <= 2'd0;
      end else if (apply) begin
        apply_left  <= apply_left - 3'd1;
        apply_index <= apply_index + 2'd1;
      end

      assert (!(run_end & open & good & (apply_left > 3'd1))) else $error("packet applied before the last one finished");
    end
  end

  // REGISTERS

  always_ff @(posedge clk_core or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_timeout  <= 16'd16;
      cfg_user     <= 8'h00;
      cfg_irq_mask <= 8'h00;
      irq_clear    <= 8'h00;
    end else begin
      irq_clear <= 8'h00;

      if (apply) begin
        case (address)
          ADDR_TIMEOUT: begin
            // zero is stored as one so that every reader sees the same timeout
            cfg_timeout <= (value == 16'd0) ? 16'd1 : value;
          end
          ADDR_USER: begin
            cfg_user <= value[7:0];
          end
          ADDR_IRQ_MASK: begin
            cfg_irq_mask <= value[7:0];
          end
          ADDR_IRQ_CLEAR: begin
            irq_clear <= value[7:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // PART RESET PULSES

  logic [5:0] pulse_start;                // pixel, datapath, lane 0..3
  logic [5:0] pulse_active;
  logic [5:0] pulse_count [6];
  logic [3:0] restart_start;

  always_comb begin
    pulse_start   = 6'd0;
    restart_start = 4'd0;
    if (apply & (address == ADDR_RESET)) begin
      pulse_start = value[5:0];
    end
    if (apply & (address == ADDR_RESTART)) begin
      pulse_start[5:2] = value[3:0];
      restart_start    = value[3:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      pulse_active <= 6'd0;
      for (int i = 0; i < 6; i++) begin
        pulse_count[i] <= 6'd0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (pulse_start[i]) begin
          pulse_active[i] <= 1'b1;
          pulse_count[i]  <= 6'd0;
        end else if (pulse_active[i]) begin
          pulse_count[i] <= pulse_count[i] + 6'd1;
          if (pulse_count[i] == 6'd63) begin
            pulse_active[i] <= 1'b0;
          end
        end
      end
    end
  end

  assign part_pix  = pulse_active[0];
  assign part_dp   = pulse_active[1];
  assign part_lane = pulse_active[5:2];

  // the latest write to RESET or RESTART decides the kind of lane pulse
  always_ff @(posedge clk_core or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      part_restart <= 4'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (restart_start[n]) begin
          part_restart[n] <= 1'b1;
        end else if (pulse_start[n + 2]) begin
          part_restart[n] <= 1'b0;
        end else if (pulse_active[n + 2] & (pulse_count[n + 2] == 6'd63)) begin
          part_restart[n] <= 1'b0;
        end
      end
    end
  end

endmodule
