`timescale 1ns/1ps

module vtx_pixel_source (
  input  logic        clk_pix,
  output logic [23:0] pix_rgb,
  output logic        pix_de,
  output logic        pix_hsync,
  output logic        pix_vsync
);

  import vtx_tb_pkg::*;

  // CHIP NUMBERING MODEL
  int unsigned container     = 0;
  int unsigned line_number   = 0;
  bit          frame_pending = 1'b0;
  bit          taken         = 1'b0;   // a line was counted since the last frame start or reset

  // ATTRIBUTES OF THE NEXT LINES
  bit          next_optional      = 1'b0;
  bit          next_droppable     = 1'b0;
  bit          next_overflow      = 1'b0;
  int          next_group         = -1;
  int          next_index         = 0;
  bit          next_strict        = 1'b0;
  bit          next_anc_forbidden = 1'b0;
  bit          anc_mandatory      = 1'b0;
  int          lines_driven       = 0;
  line_entry   last_anc           = null;

  initial begin
    pix_rgb   = 24'd0;
    pix_de    = 1'b0;
    pix_hsync = 1'b0;
    pix_vsync = 1'b0;
  end

  function automatic void restart_numbering();
    container     = 0;
    line_number   = 0;
    frame_pending = 1'b0;
    taken         = 1'b0;
  endfunction

  task automatic blank(int clocks);
    repeat (clocks) begin
      @(negedge clk_pix);
      pix_de  <= 1'b0;
      pix_rgb <= 24'd0;
    end
  endtask

  task automatic vsync(bit level);
    @(negedge clk_pix);
    pix_vsync <= level;
    pix_de    <= 1'b0;
    if (!level) begin
      frame_pending = 1'b1;
    end
  endtask

  // CONFIGURATION RUN
  task automatic config_run(logic [23:0] words[$]);
    foreach (words[i]) begin
      @(negedge clk_pix);
      pix_de  <= 1'b1;
      pix_rgb <= words[i];
    end
    @(negedge clk_pix);
    pix_de  <= 1'b0;
    pix_rgb <= 24'd0;
  endtask

  // SCAN INPUTS
  // The pins that the chains start on, chain i on bit i, as the pixel bus carries them in test mode.
  task automatic scan_in(logic [26:0] pins, int clocks);
    repeat (clocks) begin
      @(negedge clk_pix);
      {pix_vsync, pix_hsync, pix_de, pix_rgb} <= pins;
    end
  endtask

  // IGNORED RUN
  // A run the capture must not take, so nothing is recorded. Its pattern matches no line of the run.
  task automatic ignored_run(int pixels, int gap = 1);
    for (int pixel = 0; pixel < pixels; pixel++) begin
      @(negedge clk_pix);
      pix_de  <= 1'b1;
      pix_rgb <= pixel_value(32'hFFFF, 32'hFFFF, pixel);
    end
    blank(gap);
  endtask

  // VIDEO LINE
  // Drives one run of pixels of the shared pattern and records what the links must carry.
  task automatic line(int pixels, int gap = 1);
    line_entry entry           = null;
    line_entry anc             = null;
    bit        counted         = 1'b0;
    int        resets_at_start = 0;

    if (frame_pending) begin
      if (taken) begin
        container++;
      end
      line_number   = 0;
      frame_pending = 1'b0;
      taken         = 1'b0;
    end
    counted         = (next_group < 0);
    resets_at_start = pixel_resets;

    // A snapshot is only taken while the last one is credited, so a required one waits for that.
    if (line_number == 0 && counted && anc_mandatory && !next_anc_forbidden && last_anc != null) begin
      if (!last_anc.optional && !last_anc.anc_forbidden) begin
        while ((last_anc.copies[0] == 0 || $realtime - last_anc.copy_time[0] < 2000.0) &&
               $realtime - last_anc.written_at < 300000.0) begin
          @(negedge clk_pix);
        end
      end
    end
    if (line_number == 0 && counted) begin
      anc                 = new_entry(1'b1, container, 0, 0, $realtime);
      last_anc            = anc;
      anc.anc_mandatory   = anc_mandatory && !next_anc_forbidden;
      anc.anc_forbidden   = next_anc_forbidden;
      anc.optional        = next_optional;
      next_anc_forbidden  = 1'b0;
      fill_anc_expectation(anc);
      add_key(anc);
    end
    entry                  = new_entry(1'b0, container, line_number, pixels, $realtime);
    entry.optional         = next_optional;
    entry.droppable        = next_droppable;
    entry.overflow_allowed = next_overflow;
    if (!counted) begin
      entry.pattern_line = line_number + next_index;
      entry.keyed  = 1'b0;
      entry.group  = next_group;
      entry.index  = next_index;
      entry.strict = next_strict;
      next_index++;
    end

    for (int pixel = 0; pixel < pixels; pixel++) begin
      @(negedge clk_pix);
      pix_de    <= 1'b1;
      pix_hsync <= 1'b0;
      pix_rgb   <= pixel_value(entry.pattern_container, entry.pattern_line, pixel);
    end
    for (int clock = 0; clock < gap; clock++) begin
      @(negedge clk_pix);
      pix_de    <= 1'b0;
      pix_rgb   <= 24'd0;
      pix_hsync <= (clock == 1);
    end
    entry.written_at = $realtime;

    // A line cut by a chip reset may or may not reach a bank, and it numbers nothing after the reset.
    if (pixel_resets != resets_at_start) begin
      entry.optional = 1'b1;
      if (anc != null) begin
        anc.optional = 1'b1;
      end
      lines_driven++;
      return;
    end

    if (counted) begin
      if (line_number < LINE_LIMIT) begin
        add_key(entry);
        if (!next_droppable && !next_optional) begin
          model_lines_written++;
          model_short += ((3 * pixels + 7) / 8 < 384);
          model_long  += (pixels > LINE_PIXELS);
          if ((3 * pixels + 7) / 8 < 384 || pixels > LINE_PIXELS) begin
            model_flags[1] = 1'b1;
          end
        end
      end else begin
        model_lines_dropped++;
        model_flags[0] = 1'b1;
      end
      taken = 1'b1;
      line_number++;
    end
    lines_driven++;
  endtask

endmodule
