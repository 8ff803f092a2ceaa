// Line writer from the pixel FIFO into the line store banks.
module vtx_writer (
  input  logic        clk_core,
  input  logic        rst_dp_n,
  input  logic        pf_valid,
  input  logic [67:0] pf_entry,
  input  logic        part_pix,
  input  logic        free_valid,
  input  logic [2:0]  free_bank,
  output logic        wr_alloc,
  output logic [2:0]  wr_alloc_bank,
  output logic        wr_done,
  output logic [2:0]  wr_done_bank,
  output logic [8:0]  wr_done_count,
  output logic [9:0]  wr_done_line,
  output logic [31:0] wr_done_container,
  output logic [2:0]  wr_done_flags,      // overflow, long, short
  output logic        wr_drop,
  output logic [2:0]  wr_drop_bank,
  output logic        anc_req,
  output logic [7:0]  wr_en,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        ev_line_written,
  output logic        ev_line_dropped,
  output logic        ev_short,
  output logic        ev_long,
  output logic        ev_overflow,
  output logic        ev_container
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_END   = 2'd2;
  localparam logic [9:0] LINES      = 10'd768;
  localparam logic [8:0] WORDS      = 9'd384;

  // ENTRY REGISTER

  logic        entry_valid;
  logic [1:0]  entry_kind;
  logic        entry_first;
  logic        entry_flag;
  logic [63:0] entry_data;

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      entry_valid <= 1'b0;
      entry_kind  <= 2'd0;
      entry_first <= 1'b0;
      entry_flag  <= 1'b0;
      entry_data  <= '0;
    end else begin
      entry_valid <= pf_valid;
      entry_kind  <= pf_entry[65:64];
      entry_first <= pf_entry[66];
      entry_flag  <= pf_entry[67];
      entry_data  <= pf_entry[63:0];
    end
  end

  // DECODE

  logic       writing;                    // a line with a bank is open
  logic [2:0] bank;
  logic [8:0] count;                      // words written
  logic [9:0] line;
  logic [9:0] line_next;                  // number of the next line
  logic       line_taken;                 // a line seen since reset
  logic [31:0] container;
  logic       long_line;

  logic       pixel_word;
  logic       line_start;
  logic       line_word;
  logic       run_end;
  logic [9:0] number;
  logic       number_ok;

  // Entries are discarded while the pixel path is in reset, because the
  // capture starts again from an idle bus.
  assign pixel_word = entry_valid & ~part_pix & (entry_kind == KIND_PIXEL);
  assign line_start = pixel_word & entry_first;
  assign line_word  = pixel_word & ~entry_first & writing;
  assign run_end    = entry_valid & ~part_pix & (entry_kind == KIND_END);
  assign number     = entry_flag ? 10'd0 : line_next;
  assign number_ok  = number < LINES;

  // bank request, answered in the same cycle
  assign wr_alloc      = line_start & number_ok & free_valid;
  assign wr_alloc_bank = free_bank;
  assign anc_req       = line_start & (number == 10'd0);

  // LINE STATE

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      writing    <= 1'b0;
      bank       <= 3'd0;
      count      <= 9'd0;
      line       <= 10'd0;
      line_next  <= 10'd0;
      line_taken <= 1'b0;
      container  <= 32'd0;
      long_line  <= 1'b0;
    end else begin
      if (line_start) begin
        writing    <= wr_alloc;
        bank       <= free_bank;
        count      <= {8'd0, wr_alloc};
        line       <= number;
        line_taken <= 1'b1;
        long_line  <= 1'b0;

        // numbering stops at the first line past the frame
        if (number_ok) begin
          line_next <= number + 10'd1;
        end else begin
          line_next <= number;
        end

        if (entry_flag & line_taken) begin
          container <= container + 32'd1;
        end
      end else if (line_word) begin
        if (count < WORDS) begin
          count <= count + 9'd1;
        end else begin
          long_line <= 1'b1;
        end
      end else if (run_end | part_pix) begin
        writing <= 1'b0;
      end
    end
  end

  // BANK WRITE PORT

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      wr_en   <= 8'd0;
      wr_addr <= 9'd0;
      wr_data <= '0;
    end else begin
      wr_en   <= 8'd0;
      wr_data <= entry_data;

      if (wr_alloc) begin
        wr_en[free_bank] <= 1'b1;
        wr_addr          <= 9'd0;
      end else if (line_word & (count < WORDS)) begin
        wr_en[bank] <= 1'b1;
        wr_addr     <= count;
      end
    end
  end

  // LINE DONE AND DROP

  logic [2:0] done_flags;

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      wr_done    <= 1'b0;
      done_flags <= 3'd0;
      wr_drop    <= 1'b0;
    end else begin
      wr_done <= run_end & writing;
      wr_drop <= part_pix & writing;

      if (run_end & writing) begin
        done_flags <= {entry_flag, long_line, count < WORDS};
      end
    end
  end

  // The line state holds until the next line start, which comes at least
  // one cycle after the end entry, so it doubles as the done and drop fields.
  assign wr_done_bank      = bank;
  assign wr_done_count     = count;
  assign wr_done_line      = line;
  assign wr_done_container = container;
  assign wr_done_flags     = done_flags;
  assign wr_drop_bank      = bank;

  // STATUS EVENTS

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      ev_line_written <= 1'b0;
      ev_line_dropped <= 1'b0;
      ev_short        <= 1'b0;
      ev_long         <= 1'b0;
      ev_overflow     <= 1'b0;
      ev_container    <= 1'b0;
    end else begin
      ev_line_written <= run_end & writing;
      ev_line_dropped <= line_start & ~wr_alloc;
      ev_short        <= run_end & writing & (count < WORDS);
      ev_long         <= run_end & writing & long_line;
      ev_overflow     <= run_end & entry_flag;
      ev_container    <= anc_req;

      assert (!(line_start & writing)) else $error("line start while a line holds a bank");
    end
  end

endmodule
