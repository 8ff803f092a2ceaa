`timescale 1ns/1ps

module vtx_link_receiver #(
  parameter int LINK = 0
) (
  input  logic       link_clk_fwd,
  input  logic [7:0] link_data,
  input  logic       link_k,
  input  logic       chip_reset,
  input  logic       blind,        // zero data bytes taken in place of the pins
  output logic       credit
);

  import vtx_tb_pkg::*;

  // CREDIT RETURN
  realtime delay_min         = 200.0;
  realtime delay_max         = 900.0;
  bit      withhold          = 1'b0;
  bit      keep_over_lr      = 1'b0;   // ignore LR and keep owed credits, as an older receiver would
  bit      exact             = 1'b0;   // pulse each credit at its due time rather than at the next poll
  realtime owed_due[$];
  bit      owed_stale[$];              // owed for a frame sent before the last reset or LR
  int      outstanding       = 0;
  int      credits_sent      = 0;
  int      credits_cancelled = 0;

  // DECODER STATE
  bit           hunting          = 1'b1;
  bit           running_positive = 1'b0;
  int           phase            = 0;
  byte unsigned unit_byte[4]     = '{default: 8'd0};
  bit           unit_k[4]        = '{default: 1'b0};
  bit           unit_positive    = 1'b0;
  bit           in_frame         = 1'b0;
  bit           frame_init       = 1'b0;
  int           length           = 0;
  int           fill_sets        = 0;
  bit           lr_active        = 1'b0;
  bit           resync           = 1'b0;   // skip any bytes ahead of the next K28.5, as after test mode

  // CREDIT CONTROL
  function automatic void set_delay(realtime minimum, realtime maximum);
    delay_min = minimum;
    delay_max = maximum;
  endfunction

  function automatic void hold();
    withhold         = 1'b1;
    stalled[LINK]    = 1'b1;
  endfunction

  function automatic void release_credits();
    withhold         = 1'b0;
    stalled[LINK]    = 1'b0;
  endfunction

  // Return every owed credit at random times in the window from now.
  function automatic void release_late(realtime earliest, realtime latest);
    realtime times[$];
    for (int i = 0; i < owed_due.size(); i++) begin
      times.push_back($realtime + earliest + (latest - earliest) * $urandom_range(0, 1000) / 1000.0);
    end
    times.sort();
    for (int i = 0; i < owed_due.size(); i++) begin
      owed_due[i] = times[i];
    end
    release_credits();
  endfunction

  // Moves the oldest owed credit to the given time, which the pin then meets to the picosecond.
  function automatic void credit_at(realtime when);
    owed_due[0] = when;
    exact       = 1'b1;
    release_credits();
  endfunction

  function automatic void extra_credit();
    owed_due.push_front($realtime);
    owed_stale.push_front(1'b1);
  endfunction

  function automatic int owed();
    return owed_due.size();
  endfunction

  function automatic void owe_credit();
    realtime due;
    due = $realtime + delay_min + (delay_max - delay_min) * $urandom_range(0, 1000) / 1000.0;
    if (owed_due.size() > 0 && due < owed_due[owed_due.size() - 1]) begin
      due = owed_due[owed_due.size() - 1];
    end
    owed_due.push_back(due);
    owed_stale.push_back(1'b0);
  endfunction

  function automatic void mark_stale();
    foreach (owed_stale[i]) begin
      owed_stale[i] = 1'b1;
    end
    outstanding          = 0;
    rx_outstanding[LINK] = 0;
  endfunction

  // A link reset cancels what the receiver owes, since the transmitter restarts with fresh credit.
  function automatic void link_reset_seen();
    if (keep_over_lr) begin
      mark_stale();
    end else begin
      credits_cancelled += owed_due.size();
      owed_due.delete();
      owed_stale.delete();
      outstanding          = 0;
      rx_outstanding[LINK] = 0;
    end
  endfunction

  // Pulses are at least 20 ns high and 20 ns low.
  initial begin
    realtime step;
    credit = 1'b0;
    forever begin
      // A remainder under a picosecond would round to no delay at all, so it waits one picosecond.
      step = 10.0;
      if (exact && owed_due.size() > 0 && owed_due[0] > $realtime && owed_due[0] - $realtime < step) begin
        step = (owed_due[0] - $realtime < 0.001) ? 0.001 : owed_due[0] - $realtime;
      end
      #(step);
      if (!withhold && owed_due.size() > 0 && owed_due[0] <= $realtime) begin
        if (!owed_stale[0]) begin
          outstanding--;
          rx_outstanding[LINK] = outstanding;
        end
        owed_due.pop_front();
        owed_stale.pop_front();
        credits_sent++;
        if (verbose) begin
          note($sformatf("link %0d: credit", LINK));
        end
        credit = 1'b1;
        #(credit_pulse_ns + $urandom_range(0, 9));
        credit = 1'b0;
        #(credit_pulse_ns - 10.0 + $urandom_range(0, 9));
      end
    end
  end

  // ORDERED SETS
  function automatic void fill_set(bit link_reset);
    if (in_frame) begin
      fail($sformatf("link %0d: %s inside a frame", LINK, link_reset ? "LR" : "IDLE"));
      in_frame = 1'b0;
    end
    if (unit_positive) begin
      fail($sformatf("link %0d: %s at positive running disparity", LINK, link_reset ? "LR" : "IDLE"));
    end
    fill_sets++;
    if (link_reset && !lr_active) begin
      lr_active        = 1'b1;
      rx_lr_start[LINK] = $realtime;
      rx_lr_count[LINK]++;
      if (verbose) begin
        note($sformatf("link %0d: LR", LINK));
      end
      link_reset_seen();
      if ($realtime < credit_at_lr_until[LINK]) begin
        extra_credit();
      end
    end else if (!link_reset && lr_active) begin
      // The quiet time lasts a whole timeout, so a short LR run is the start of a reset, not a quiet time.
      lr_active = 1'b0;
      if ($realtime - rx_lr_start[LINK] > 2000.0) begin
        rx_up_count[LINK]++;
        rx_up_at[LINK] = $realtime;
        link_came_up(LINK);
        if (verbose) begin
          note($sformatf("link %0d: IDLE after LR", LINK));
        end
      end
    end
  endfunction

  function automatic void start_frame(bit init);
    if (in_frame) begin
      fail($sformatf("link %0d: SOF inside a frame", LINK));
    end
    if (unit_positive) begin
      fail($sformatf("link %0d: SOF at positive running disparity", LINK));
    end
    if (fill_sets < MIN_FILL_SETS) begin
      fail($sformatf("link %0d: SOF after %0d fill sets", LINK, fill_sets));
    end
    if (lr_active) begin
      fail($sformatf("link %0d: SOF during link reset", LINK));
    end
    in_frame   = 1'b1;
    frame_init = init;
    length     = 0;
    rx_last_sof[LINK] = $realtime;
    rx_sof_count[LINK]++;
    rx_video_count[LINK] += !init;
    outstanding++;
    rx_outstanding[LINK] = outstanding;
    if (outstanding > CREDIT_LIMIT) begin
      fail($sformatf("link %0d: %0d frames without credit", LINK, outstanding));
    end
  endfunction

  function automatic void end_frame(byte unsigned second, byte unsigned kind_byte);
    int kind;
    if (!in_frame) begin
      fail($sformatf("link %0d: EOF outside a frame", LINK));
      return;
    end
    if (second != (unit_positive ? 8'hB5 : 8'h95)) begin
      fail($sformatf("link %0d: EOF form %02h at %s running disparity", LINK, second,
                     unit_positive ? "positive" : "negative"));
    end
    kind      = (kind_byte == 8'hD5) ? 0 : (kind_byte == 8'h75) ? 1 : 2;
    in_frame  = 1'b0;
    fill_sets = 0;
    rx_last_eof[LINK] = $realtime;
    frame_ended(kind != 2 && length == (frame_init ? ANC_BODY : VIDEO_BODY));
    if (kind == 2) begin
      rx_abort_count[LINK]++;
      rx_last_abort[LINK] = $realtime;
      frame_aborted(LINK, length);
    end else if (length != (frame_init ? ANC_BODY : VIDEO_BODY)) begin
      fail($sformatf("link %0d: %s frame of %0d bytes from SOF to EOF", LINK, frame_init ? "ancillary" : "video",
                     length + 8));
    end else begin
      check_frame(LINK, length, frame_init, kind);
    end
    owe_credit();
  endfunction

  function automatic void take_unit();
    logic [23:0] rest;
    if (!unit_k[0]) begin
      if (!in_frame) begin
        fail($sformatf("link %0d: data %02h %02h %02h %02h outside a frame", LINK,
                       unit_byte[0], unit_byte[1], unit_byte[2], unit_byte[3]));
        return;
      end
      if (length + 4 > 1600) begin
        fail($sformatf("link %0d: frame runs past %0d bytes without EOF", LINK, length));
        in_frame = 1'b0;
        return;
      end
      for (int i = 0; i < 4; i++) begin
        frame_buffer[LINK][length + i] = unit_byte[i];
      end
      length += 4;
      return;
    end
    rest = {unit_byte[1], unit_byte[2], unit_byte[3]};
    case (rest)
      24'h95B5B5: fill_set(1'b0);
      24'h49BF49: fill_set(1'b1);
      24'hB55656: start_frame(1'b1);
      24'hB53636: start_frame(1'b0);
      default: begin
        if ((unit_byte[1] == 8'h95 || unit_byte[1] == 8'hB5) && unit_byte[2] == unit_byte[3] &&
            (unit_byte[2] == 8'hD5 || unit_byte[2] == 8'h75 || unit_byte[2] == 8'hF5)) begin
          end_frame(unit_byte[1], unit_byte[2]);
        end else begin
          fail($sformatf("link %0d: unknown ordered set BC %06h", LINK, rest));
        end
      end
    endcase
  endfunction

  // BYTE DECODER
  // Bytes are taken on the forwarded clock, which rises in the middle of each byte.
  function automatic void take_byte(byte unsigned value, bit k);
    if (hunting) begin
      if (!k) begin
        if (value != 8'd0 && !resync) begin
          fail($sformatf("link %0d: data %02h before the first ordered set after reset", LINK, value));
        end
        return;
      end
      hunting          = 1'b0;
      resync           = 1'b0;
      phase            = 0;
      running_positive = 1'b0;
    end
    if (k && value != 8'hBC) begin
      fail($sformatf("link %0d: K flag on %02h", LINK, value));
    end
    if (k && phase != 0) begin
      fail($sformatf("link %0d: K28.5 at byte %0d of a four-byte unit", LINK, phase));
    end
    if (phase == 0) begin
      unit_positive = running_positive;
    end
    unit_byte[phase] = value;
    unit_k[phase]    = k;
    if (disparity_flips(value, k)) begin
      running_positive = !running_positive;
    end
    phase = (phase + 1) % 4;
    if (phase == 0) begin
      take_unit();
    end
  endfunction

  always @(posedge link_clk_fwd) begin
    if (chip_reset) begin
      hunting   = 1'b1;
      in_frame  = 1'b0;
      lr_active = 1'b0;
      fill_sets = 0;
    end else if (blind) begin
      take_byte(8'h00, 1'b0);
    end else begin
      take_byte(link_data, link_k);
    end
  end

  // The decoder also restarts here, for a reset applied with the clocks stopped.
  always @(posedge chip_reset) begin
    hunting   = 1'b1;
    in_frame  = 1'b0;
    lr_active = 1'b0;
    fill_sets = 0;
    mark_stale();
    expect_frame1[LINK] = 1'b0;
  end

endmodule
