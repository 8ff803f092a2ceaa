// Status counters, flags, interrupt and the snapshot read as bank 8.
module vtx_status (
  input  logic             clk_core,
  input  logic             rst_dp_n,
  input  logic             scan_en,
  input  logic             ev_line_written,
  input  logic             ev_line_dropped,
  input  logic             ev_short,
  input  logic             ev_long,
  input  logic             ev_overflow,
  input  logic             ev_cfg_good,
  input  logic             ev_cfg_bad,
  input  logic [3:0]       ev_reissue,       // number of lines reissued
  input  logic             ev_link_down,
  input  logic             ev_credit_error,
  input  logic [3:0]       ev_frame_sent,    // one bit per lane
  input  logic             ev_container,
  input  logic             ev_anc_skipped,
  input  logic [3:0]       link_up,
  input  logic [15:0]      cfg_timeout,
  input  logic [7:0]       cfg_user,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       cfg_irq_mask,     // bit 7 has no flag
  input  logic [7:0]       irq_clear,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             snap_take,
  input  logic             owner_valid,
  input  logic [1:0]       owner_lane,
  input  logic [3:0]       rd_en,
  input  logic [3:0][8:0]  rd_addr,
  output logic [63:0]      snap_dout,
  output logic             irq
);

  // COUNTERS

  logic [15:0] lines_written;
  logic [15:0] lines_dropped;
  logic [15:0] short_lines;
  logic [15:0] long_lines;
  logic [15:0] overflows;
  logic [15:0] cfg_good;
  logic [15:0] cfg_bad;
  logic [15:0] reissued;
  logic [15:0] link_downs;
  logic [15:0] credit_errors;
  logic [15:0] frames_sent;
  logic [15:0] containers;

  logic [3:0] frame_sent_q;  // lane outputs arrive late in the cycle
  logic [2:0] sent_now;

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      frame_sent_q <= 4'd0;
    end else begin
      frame_sent_q <= ev_frame_sent;
    end
  end

  assign sent_now = {2'd0, frame_sent_q[0]}
                  + {2'd0, frame_sent_q[1]}
                  + {2'd0, frame_sent_q[2]}
                  + {2'd0, frame_sent_q[3]};

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      lines_written <= 16'd0;
      lines_dropped <= 16'd0;
      short_lines   <= 16'd0;
      long_lines    <= 16'd0;
      overflows     <= 16'd0;
      cfg_good      <= 16'd0;
      cfg_bad       <= 16'd0;
      reissued      <= 16'd0;
      link_downs    <= 16'd0;
      credit_errors <= 16'd0;
      frames_sent   <= 16'd0;
      containers    <= 16'd0;
    end else begin
      lines_written <= lines_written + {15'd0, ev_line_written};
      lines_dropped <= lines_dropped + {15'd0, ev_line_dropped};
      short_lines   <= short_lines + {15'd0, ev_short};
      long_lines    <= long_lines + {15'd0, ev_long};
      overflows     <= overflows + {15'd0, ev_overflow};
      cfg_good      <= cfg_good + {15'd0, ev_cfg_good};
      cfg_bad       <= cfg_bad + {15'd0, ev_cfg_bad};
      reissued      <= reissued + {12'd0, ev_reissue};
      link_downs    <= link_downs + {15'd0, ev_link_down};
      credit_errors <= credit_errors + {15'd0, ev_credit_error};
      frames_sent   <= frames_sent + {13'd0, sent_now};
      containers    <= containers + {15'd0, ev_container};
    end
  end

  // FLAGS AND INTERRUPT

  logic [6:0] flags;
  logic [6:0] flag_events;

  assign flag_events = {ev_anc_skipped,
                        ev_credit_error,
                        ev_link_down,
                        ev_cfg_bad,
                        ev_overflow,
                        ev_short | ev_long,
                        ev_line_dropped};

  // an event in the clearing cycle keeps its flag set
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      flags <= 7'd0;
      irq   <= 1'b0;
    end else begin
      flags <= (flags & ~irq_clear[6:0]) | flag_events;
      irq   <= |(flags & cfg_irq_mask[6:0]);
    end
  end

  // SNAPSHOT

  logic         snap_clk;
  logic [191:0] snapshot;                 // words 0 to 2
  logic [6:0]   snap_flags;
  logic [3:0]   snap_link_up;
  logic [15:0]  snap_timeout;
  logic [7:0]   snap_user;

  vtx_clock_gate u_snap_gate (
    .clk     (clk_core),
    .enable  (snap_take),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      snapshot     <= '0;
      snap_flags   <= 7'd0;
      snap_link_up <= 4'd0;
      snap_timeout <= 16'd0;
      snap_user    <= 8'd0;
    end else begin
      snapshot     <= {containers, frames_sent, credit_errors, link_downs,
                       reissued, cfg_bad, cfg_good, overflows,
                       long_lines, short_lines, lines_dropped, lines_written};
      snap_flags   <= flags;
      snap_link_up <= link_up;
      snap_timeout <= cfg_timeout;
      snap_user    <= cfg_user;
    end
  end

  // BANK 8 READ PORT

  // The port keeps the timing of an SRAM bank, with its own owner copy, the
  // address on the first edge and the data on the second.
  logic       owned;
  logic [1:0] lane;
  logic       read_valid;
  logic [1:0] read_word;
  logic       read_zero;                  // words 4 and up read as zero
  logic       read_en;
  logic [8:0] read_addr;

  assign read_en   = owned & rd_en[lane];
  assign read_addr = rd_addr[lane];

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      owned      <= 1'b0;
      lane       <= 2'd0;
      read_valid <= 1'b0;
      read_word  <= 2'd0;
      read_zero  <= 1'b0;
    end else begin
      owned      <= owner_valid;
      lane       <= owner_lane;
      read_valid <= read_en;
      if (read_en) begin
        read_word <= read_addr[1:0];
        read_zero <= read_addr[8:2] != 7'd0;
      end
    end
  end

  logic        dout_clk;
  logic [63:0] word;

  always_comb begin
    case (read_word)
      2'd0: word = snapshot[63:0];
      2'd1: word = snapshot[127:64];
      2'd2: word = snapshot[191:128];
      default: word = {24'd0, snap_user, snap_timeout, 4'd0, snap_link_up, 1'b0, snap_flags};
    endcase
    if (read_zero) begin
      word = 64'd0;
    end
  end

  vtx_clock_gate u_dout_gate (
    .clk     (clk_core),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      snap_dout <= 64'd0;
    end else begin
      snap_dout <= word;
    end
  end

endmodule
