`timescale 1ns/1ps

module vtx_chip_tb;

  import vtx_tb_pkg::*;

  // CLOCKS
  real core_period = 8.695;
  real pix_period  = 15.384;
  real link_period = 10.0;

  logic clk_core = 1'b0;
  logic clk_pix  = 1'b0;
  logic clk_link = 1'b0;
  bit   clocks_stopped = 1'b0;   // each clock parks at its next low phase

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.7;
    forever begin
      #(core_period / 2.0);
      if (clocks_stopped && !clk_core) begin
        wait (!clocks_stopped);
      end else begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    #3.1;
    forever begin
      #(pix_period / 2.0);
      if (clocks_stopped && !clk_pix) begin
        wait (!clocks_stopped);
      end else begin
        clk_pix = ~clk_pix;
      end
    end
  end

  initial begin
    #1.9;
    forever begin
      #(link_period / 2.0);
      if (clocks_stopped && !clk_link) begin
        wait (!clocks_stopped);
      end else begin
        clk_link = ~clk_link;
      end
    end
  end

  // CHIP
  logic        rst_n     = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [23:0] pix_rgb;
  logic        pix_de;
  logic        pix_hsync;
  logic        pix_vsync;
  logic [3:0]  link_credit;
  logic [31:0] link_data;
  logic [3:0]  link_k;
  logic        link_clk_fwd;
  logic        irq;

  vtx_chip dut (
    .clk_core     (clk_core),
    .clk_pix      (clk_pix),
    .pix_rgb      (pix_rgb),
    .pix_de       (pix_de),
    .pix_hsync    (pix_hsync),
    .pix_vsync    (pix_vsync),
    .clk_link     (clk_link),
    .link_credit  (link_credit),
    .link_data    (link_data),
    .link_k       (link_k),
    .link_clk_fwd (link_clk_fwd),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .irq          (irq)
  );

  // The source follows clk_core while the pixel domain shifts on it.
  bit   pixels_on_core = 1'b0;
  logic source_clock;

  assign source_clock = pixels_on_core ? clk_core : clk_pix;

  vtx_pixel_source source (
    .clk_pix   (source_clock),
    .pix_rgb   (pix_rgb),
    .pix_de    (pix_de),
    .pix_hsync (pix_hsync),
    .pix_vsync (pix_vsync)
  );

  // In test mode link_data carries the scan outputs, so the receivers hold their decoders in reset. A blind
  // receiver instead takes a zero data byte on each forwarded clock edge, which keeps a frame whose bytes there
  // are known to be zero running through a spell of test mode.
  logic [3:0] rx_blind = 4'd0;

  vtx_link_receiver #(.LINK(0)) rx0 (
    .link_clk_fwd (link_clk_fwd),
    .link_data    (link_data[7:0]),
    .link_k       (link_k[0]),
    .chip_reset   (!rst_n || (test_mode && !rx_blind[0])),
    .blind        (test_mode && rx_blind[0]),
    .credit       (link_credit[0])
  );

  vtx_link_receiver #(.LINK(1)) rx1 (
    .link_clk_fwd (link_clk_fwd),
    .link_data    (link_data[15:8]),
    .link_k       (link_k[1]),
    .chip_reset   (!rst_n || (test_mode && !rx_blind[1])),
    .blind        (test_mode && rx_blind[1]),
    .credit       (link_credit[1])
  );

  vtx_link_receiver #(.LINK(2)) rx2 (
    .link_clk_fwd (link_clk_fwd),
    .link_data    (link_data[23:16]),
    .link_k       (link_k[2]),
    .chip_reset   (!rst_n || (test_mode && !rx_blind[2])),
    .blind        (test_mode && rx_blind[2]),
    .credit       (link_credit[2])
  );

  vtx_link_receiver #(.LINK(3)) rx3 (
    .link_clk_fwd (link_clk_fwd),
    .link_data    (link_data[31:24]),
    .link_k       (link_k[3]),
    .chip_reset   (!rst_n || (test_mode && !rx_blind[3])),
    .blind        (test_mode && rx_blind[3]),
    .credit       (link_credit[3])
  );

  // RECEIVER CONTROL
  function automatic void rx_delay(int link, realtime minimum, realtime maximum);
    case (link)
      0:       rx0.set_delay(minimum, maximum);
      1:       rx1.set_delay(minimum, maximum);
      2:       rx2.set_delay(minimum, maximum);
      default: rx3.set_delay(minimum, maximum);
    endcase
  endfunction

  function automatic void rx_hold(int link);
    case (link)
      0:       rx0.hold();
      1:       rx1.hold();
      2:       rx2.hold();
      default: rx3.hold();
    endcase
  endfunction

  function automatic void rx_release(int link);
    case (link)
      0:       rx0.release_credits();
      1:       rx1.release_credits();
      2:       rx2.release_credits();
      default: rx3.release_credits();
    endcase
  endfunction

  function automatic void rx_release_late(int link, realtime earliest, realtime latest);
    case (link)
      0:       rx0.release_late(earliest, latest);
      1:       rx1.release_late(earliest, latest);
      2:       rx2.release_late(earliest, latest);
      default: rx3.release_late(earliest, latest);
    endcase
  endfunction

  function automatic void rx_keep_over_lr(int link, bit keep);
    case (link)
      0:       rx0.keep_over_lr = keep;
      1:       rx1.keep_over_lr = keep;
      2:       rx2.keep_over_lr = keep;
      default: rx3.keep_over_lr = keep;
    endcase
  endfunction

  function automatic void rx_credit_at(int link, realtime when);
    case (link)
      0:       rx0.credit_at(when);
      1:       rx1.credit_at(when);
      2:       rx2.credit_at(when);
      default: rx3.credit_at(when);
    endcase
  endfunction

  function automatic void rx_exact(int link, bit exact);
    case (link)
      0:       rx0.exact = exact;
      1:       rx1.exact = exact;
      2:       rx2.exact = exact;
      default: rx3.exact = exact;
    endcase
  endfunction

  function automatic void rx_resync_all();
    rx0.resync = 1'b1;
    rx1.resync = 1'b1;
    rx2.resync = 1'b1;
    rx3.resync = 1'b1;
  endfunction

  function automatic void rx_extra_credit(int link);
    case (link)
      0:       rx0.extra_credit();
      1:       rx1.extra_credit();
      2:       rx2.extra_credit();
      default: rx3.extra_credit();
    endcase
  endfunction

  function automatic int rx_owed(int link);
    case (link)
      0:       return rx0.owed();
      1:       return rx1.owed();
      2:       return rx2.owed();
      default: return rx3.owed();
    endcase
  endfunction

  function automatic void rx_resync(int link);
    case (link)
      0:       rx0.resync = 1'b1;
      1:       rx1.resync = 1'b1;
      2:       rx2.resync = 1'b1;
      default: rx3.resync = 1'b1;
    endcase
  endfunction

  // RUN CONTROL
  string      test_name         = "";
  bit         finished          = 1'b0;
  realtime    watchdog_ns       = 3000000.0;
  bit         irq_must_stay_low = 1'b0;
  bit         irq_fault_seen    = 1'b0;
  logic [7:0] irq_mask_model    = 8'd0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    settle_all();
    for (int link = 0; link < LINK_COUNT; link++) begin
      $display("link %0d: %0d good frames, %0d SOF, %0d aborted, %0d LR runs", link, frames_seen[link],
               rx_sof_count[link], rx_abort_count[link], rx_lr_count[link]);
    end
    $display("run %s ended at %0.1f us", test_name, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s, first: %s", errors, test_name, first_error);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s did not finish within %0.1f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
      if (errors >= MAX_ERRORS) begin
        finish_run();
      end
    end
  end

  always @(posedge clk_core) begin
    if (rst_n && irq_must_stay_low && irq !== 1'b0 && !irq_fault_seen) begin
      irq_fault_seen = 1'b1;
      fail("irq asserted with no masked flag set");
    end
  end

  // FORWARDED CLOCK
  // link_clk_fwd is clk_link inverted, except in scan shift.
  bit fwd_fault_seen = 1'b0;

  always @(clk_link) begin
    #0.1;
    if (!(test_mode && scan_en) && link_clk_fwd !== ~clk_link && !fwd_fault_seen) begin
      fwd_fault_seen = 1'b1;
      fail($sformatf("link_clk_fwd is %b just after clk_link went %b", link_clk_fwd, clk_link));
    end
  end

  // WAITING
  int up_mark[LINK_COUNT] = '{default: 0};

  function automatic void mark_links();
    for (int link = 0; link < LINK_COUNT; link++) begin
      up_mark[link] = rx_up_count[link];
    end
  endfunction

  // Waits for each link in the mask to leave the LR that follows a reset or restart.
  task automatic wait_up(logic [3:0] mask, realtime limit, string why);
    realtime start;
    bit      all_up;
    start = $realtime;
    forever begin
      all_up = 1'b1;
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (mask[link] && rx_up_count[link] <= up_mark[link]) begin
          all_up = 1'b0;
        end
      end
      if (all_up) begin
        return;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("links %b not up %0.1f us after %s", mask, limit / 1000.0, why));
        return;
      end
      #200.0;
    end
  endtask

  function automatic bit pending(line_entry entry);
    if (entry.anc) begin
      return entry.anc_mandatory && entry.copies[0] == 0;
    end
    return !entry.optional && !entry.droppable && entry.copies[1] == 0;
  endfunction

  function automatic int undelivered();
    int count;
    count = 0;
    foreach (by_key[key]) begin
      count += pending(by_key[key]);
    end
    return count;
  endfunction

  function automatic string undelivered_names();
    string names;
    names = "";
    foreach (by_key[key]) begin
      if (pending(by_key[key]) && names.len() < 60) begin
        names = {names, $sformatf(" %s(%0d, %0d)", by_key[key].anc ? "ancillary" : "line", by_key[key].container,
                                  by_key[key].line)};
      end
    end
    return names;
  endfunction

  task automatic wait_backlog(int most, realtime limit);
    realtime start;
    start = $realtime;
    while (undelivered() > most) begin
      if ($realtime - start > limit) begin
        fail($sformatf("%0d lines still undelivered after %0.1f us:%s", undelivered(), limit / 1000.0,
                       undelivered_names()));
        return;
      end
      #250.0;
    end
  endtask

  task automatic drain(realtime limit);
    wait_backlog(0, limit);
  endtask

  // CONFIGURATION PACKETS
  localparam logic [7:0] REG_TIMEOUT   = 8'h00;
  localparam logic [7:0] REG_USER      = 8'h01;
  localparam logic [7:0] REG_IRQ_MASK  = 8'h02;
  localparam logic [7:0] REG_IRQ_CLEAR = 8'h03;
  localparam logic [7:0] REG_RESET     = 8'h04;
  localparam logic [7:0] REG_RESTART   = 8'h05;

  typedef enum {GOOD, BAD_CODE, BAD_RESERVED, BAD_COUNT_LOW, BAD_COUNT_HIGH, BAD_CHECK, TRUNCATED, TOO_LONG} packet_kind_t;

  function automatic logic [23:0] write_word(logic [7:0] address, logic [15:0] data);
    return {address, data};
  endfunction

  function automatic void build_packet(ref logic [23:0] words[$], input logic [23:0] writes[$], input packet_kind_t kind);
    logic [23:0] header;
    logic [23:0] check;
    header = {8'hC3, 12'd0, 4'(writes.size())};
    case (kind)
      BAD_CODE:      header[23:16] = 8'hC2;
      BAD_RESERVED:  header[9] = 1'b1;
      BAD_COUNT_LOW: header[3:0] = 4'd0;
      default:       ;
    endcase
    words.delete();
    words.push_back(header);
    foreach (writes[i]) begin
      words.push_back(writes[i]);
    end
    check = 24'd0;
    foreach (words[i]) begin
      check ^= words[i];
    end
    check = ~check;
    if (kind == BAD_CHECK) begin
      check[5] = ~check[5];
    end
    words.push_back(check);
    if (kind == TRUNCATED) begin
      void'(words.pop_back());
    end
    if (kind == TOO_LONG) begin
      words.push_back(24'h000001);
    end
  endfunction

  // The register model follows a packet once it has been sent.
  function automatic void apply_packet(logic [23:0] writes[$], packet_kind_t kind);
    if (kind != GOOD) begin
      model_bad_config++;
      model_flags[3] = 1'b1;
      return;
    end
    model_good_config++;
    foreach (writes[i]) begin
      case (writes[i][23:16])
        REG_TIMEOUT:   set_timeout(int'(writes[i][15:0]));
        REG_USER:      set_user(int'(writes[i][7:0]));
        REG_IRQ_MASK:  irq_mask_model = writes[i][7:0];
        REG_IRQ_CLEAR: model_flags &= ~writes[i][7:0];
        default:       ;
      endcase
    end
  endfunction

  task automatic send_packet(logic [23:0] writes[$], packet_kind_t kind = GOOD, bit in_blanking = 1'b0);
    logic [23:0] words[$];
    build_packet(words, writes, kind);
    if (!in_blanking) begin
      source.vsync(1'b1);
      source.blank(2);
    end
    source.config_run(words);
    apply_packet(writes, kind);
    source.blank(2);
    if (!in_blanking) begin
      source.vsync(1'b0);
    end
  endtask

  task automatic configure(logic [15:0] timeout, logic [7:0] user, logic [7:0] irq_mask = 8'h00);
    logic [23:0] writes[$];
    writes = '{write_word(REG_TIMEOUT, timeout), write_word(REG_USER, {8'd0, user}),
               write_word(REG_IRQ_MASK, {8'd0, irq_mask})};
    send_packet(writes);
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [23:0] writes[$];
    writes = '{write_word(address, data)};
    send_packet(writes);
  endtask

  // RESETS
  // Every flop starts at a random value in gate-level and mutant runs, and an RTL flop takes its asynchronous
  // reset only on a falling edge. With the clocks still stopped, rst_n is pulsed twice in test mode, where every
  // reset follows rst_n. The first pulse clears the flops, the part reset pulses among them, and the second
  // clears the reset synchronizers whose request includes those pulses.
  task automatic power_up();
    test_mode = 1'b1;
    repeat (2) begin
      #0.2;
      rst_n = 1'b1;
      #0.2;
      rst_n = 1'b0;
    end
    check_test_clocks();
    #0.2;
    test_mode = 1'b0;
  endtask

  // TEST MODE CLOCKS
  // One pulse on a clock pad, checking whether link_clk_fwd follows it.
  task automatic pulse_clock(bit link, bit follows, string mode);
    if (link) begin
      clk_link = 1'b1;
    end else begin
      clk_core = 1'b1;
    end
    #0.1;
    if (link_clk_fwd !== !follows) begin
      fail($sformatf("in %s link_clk_fwd %s a pulse on %s", mode, follows ? "ignores" : "follows",
                     link ? "clk_link" : "clk_core"));
    end
    #0.1;
    clk_link = 1'b0;
    clk_core = 1'b0;
    #0.2;
  endtask

  // Runs under the power-up reset and ends before the first free-running clock edge at 5 ns. Capture
  // keeps every domain on its own pad, and shift moves the link domain to clk_core.
  task automatic check_test_clocks();
    pulse_clock(1'b1, 1'b1, "capture");
    pulse_clock(1'b0, 1'b0, "capture");
    scan_en = 1'b1;
    #0.2;
    pulse_clock(1'b0, 1'b1, "shift");
    pulse_clock(1'b1, 1'b0, "shift");
    scan_en = 1'b0;
  endtask

  // STOPPED CLOCKS
  // The test pins change only with the clocks stopped. A clock high when stopped falls half a period later and
  // parks at the next half period, so the wait covers one whole period of the slowest clock.
  task automatic stop_clocks();
    clocks_stopped = 1'b1;
    #(2.0 * pix_period);
  endtask

  task automatic start_clocks();
    clocks_stopped = 1'b0;
  endtask

  // Two capture pulses on each clock pad, one pad at a time.
  task automatic capture_pulses();
    repeat (2) begin
      #5.0;
      clk_link = 1'b1;
      #5.0;
      clk_link = 1'b0;
      #5.0;
      clk_pix = 1'b1;
      #5.0;
      clk_pix = 1'b0;
      #5.0;
      clk_core = 1'b1;
      #5.0;
      clk_core = 1'b0;
    end
  endtask

  task automatic chip_reset_begin();
    rst_n = 1'b0;
    pixel_resets++;
    lose_all();
    all_links_down_event();
    source.restart_numbering();
    clear_model();
    model_up_mask  = 4'd0;
    irq_mask_model = 8'd0;
    set_user(0);
    set_timeout(16);
  endtask

  // Releases rst_n just after a clk_pix edge, so that the pixel domain leaves reset two edges later. The
  // source drives on falling edges, so a pixel driven after two blank clocks is sampled on the first edge
  // out of reset.
  task automatic chip_reset_end();
    @(posedge clk_pix);
    #2.0;
    rst_n = 1'b1;
  endtask

  task automatic chip_reset(realtime low_time = 200.0);
    chip_reset_begin();
    #(low_time);
    chip_reset_end();
  endtask

  // Datapath reset from a packet: every line not yet delivered is lost and the counters restart.
  function automatic void datapath_reset_model();
    lose_all();
    all_links_down_event();
    source.restart_numbering();
    clear_model();
    model_up_mask = 4'd0;
  endfunction

  // STARTUP
  // Chip reset, then the first packet in the first blanking, and all links out of their quiet time.
  task automatic start(logic [15:0] timeout, logic [7:0] user, logic [7:0] irq_mask = 8'h00, logic [3:0] up = 4'hF);
    mark_links();
    chip_reset();
    source.blank(1);
    configure(timeout, user, irq_mask);
    wait_up(up, 200000.0, "chip reset");
    model_up_mask = up;
  endtask

  // THROUGHPUT
  task automatic report_rate(int first, int last);
    real rate;
    real fps;
    if (line_done.size() <= last) begin
      fail($sformatf("only %0d lines delivered, %0d needed for the rate window", line_done.size(), last + 1));
      return;
    end
    rate = real'(last - first) / ((line_done[last] - line_done[first]) * 1.0e-9);
    fps  = rate / 768.0;
    $display("two links carried %0d lines in %0.1f us: %0.0f lines per second", last - first,
             (line_done[last] - line_done[first]) / 1000.0, rate);
    $display("FIGURE two_link_fps %0.2f", fps);
    if (fps < 60.0) begin
      fail($sformatf("two links sustain %0.2f frames per second, below 60", fps));
    end
  endtask

  // STATUS ACCOUNTING
  // Compares the last ancillary frame with the lines since the last reset: every line written
  // was delivered, and every line that never arrived was counted as dropped.
  function automatic void check_accounting(int since_seq, int extra_dropped);
    int delivered;
    int missing;
    delivered = 0;
    missing   = 0;
    foreach (by_key[key]) begin
      if (!by_key[key].anc && by_key[key].seq > since_seq && by_key[key].seq < last_anc_seq) begin
        if (by_key[key].copies[1] > 0) begin
          delivered++;
        end else begin
          missing++;
        end
      end
    end
    note($sformatf("status shows %0d lines written and %0d dropped; %0d delivered, %0d missing, %0d past line 767",
                   last_anc_words[0][15:0], last_anc_words[0][31:16], delivered, missing, extra_dropped));
    if (last_anc_words[0][15:0] != 16'(delivered)) begin
      fail($sformatf("status counts %0d lines written, %0d were delivered", last_anc_words[0][15:0], delivered));
    end
    if (last_anc_words[0][31:16] != 16'(missing + extra_dropped)) begin
      fail($sformatf("status counts %0d lines dropped, %0d never arrived", last_anc_words[0][31:16],
                     missing + extra_dropped));
    end
  endfunction

  // Ends a run with one more container, whose ancillary frame holds the final counters.
  task automatic final_snapshot(realtime limit = 200000.0);
    source.anc_mandatory = 1'b1;
    source.vsync(1'b1);
    source.blank(4);
    source.vsync(1'b0);
    source.line(64, 4);
    drain(limit);
    wait_links_idle(20000.0, limit);
  endtask

  // SCENARIO HELPERS
  task automatic expect_irq(bit level, realtime limit, string why);
    realtime start;
    start = $realtime;
    while (irq !== level) begin
      if ($realtime - start > limit) begin
        fail($sformatf("irq not %0d within %0.1f us of %s", level, limit / 1000.0, why));
        return;
      end
      #50.0;
    end
  endtask

  // Waits until no link has started a frame for the given time, counted from the call at the earliest.
  task automatic wait_links_idle(realtime quiet, realtime limit);
    realtime start;
    realtime latest;
    start = $realtime;
    forever begin
      latest = start;
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (rx_last_sof[link] > latest) begin
          latest = rx_last_sof[link];
        end
      end
      if ($realtime - latest > quiet) begin
        return;
      end
      if ($realtime - start > limit) begin
        fail("links never fell idle");
        return;
      end
      #500.0;
    end
  endtask

  // Waits until every receiver has returned every credit it owes.
  task automatic wait_credited(realtime limit);
    realtime start;
    start = $realtime;
    while (rx_owed(0) + rx_owed(1) + rx_owed(2) + rx_owed(3) != 0) begin
      if ($realtime - start > limit) begin
        fail("receivers still owe credits");
        return;
      end
      #200.0;
    end
    #500.0;
  endtask

  task automatic wait_sof(int link, int count, realtime limit, string why);
    realtime start;
    start = $realtime;
    while (rx_sof_count[link] < count) begin
      if ($realtime - start > limit) begin
        fail($sformatf("no frame on link %0d within %0.1f us (%s)", link, limit / 1000.0, why));
        return;
      end
      #100.0;
    end
  endtask

  task automatic wait_abort(int link, int count, realtime limit, string why);
    realtime start;
    start = $realtime;
    while (rx_abort_count[link] < count) begin
      if ($realtime - start > limit) begin
        fail($sformatf("no EOFa on link %0d within %0.1f us of %s", link, limit / 1000.0, why));
        return;
      end
      #20.0;
    end
  endtask

  // TIMED EVENTS
  // A one-write packet takes effect about this long after its first pixel is sampled.
  localparam realtime PACKET_LEAD_NS = 116.0;

  // The scheduler issues a frame to an idle link about this long before its SOF is received.
  localparam realtime ISSUE_TO_SOF_NS = 150.0;

  // Frame 1 of a line is issued about this long after the SOF of frame 0 is received, within a cycle.
  localparam realtime FRAME1_ISSUE_NS = 15107.0;

  // With send_packet_at, a packet that writes TIMEOUT 1 and then 4 takes a link down about this much
  // later than the time given, and a RESTART raises the lane's reset this much later.
  localparam realtime TIMEOUT_PULSE_NS = 39.0;
  localparam realtime RESTART_PULSE_NS = 12.0;

  // A lane reset sends EOFa 38.7 to 78.7 ns after its pulse, and the receiver takes the set on the forwarded
  // clock three and a half bytes after the K28.5.
  localparam realtime EOFA_AFTER_PULSE_NS = 78.7 + 35.0;

  // A credit edge at the pin is taken by the scheduler about this much later.
  localparam realtime CREDIT_TAKEN_NS = 42.0;

  // Sweeps around the issue of frame 1 move the event one clk_core cycle at each step, or half a cycle where
  // no outcome shows which side of the issue a step fell on.
  localparam int SWEEP_FIRST = -3;
  localparam int SWEEP_STEPS = 9;

  // Sends a packet of one write so that it takes effect at the given time, or up to one pixel clock later.
  task automatic send_packet_at(logic [23:0] writes[$], realtime when, string why);
    @(negedge clk_pix);
    if ($realtime + 4.5 * pix_period + PACKET_LEAD_NS > when + pix_period) begin
      fail($sformatf("packet for %s is due %0.1f ns ago", why, $realtime + 4.5 * pix_period + PACKET_LEAD_NS - when));
    end
    while ($realtime + 4.5 * pix_period + PACKET_LEAD_NS < when) begin
      @(negedge clk_pix);
    end
    send_packet(writes);
  endtask

  // Waits for a video frame to start on a link after the counts given, and returns the first such link.
  task automatic next_video_link(input int counts[LINK_COUNT], input realtime limit, input string why, output int link);
    realtime start;
    start = $realtime;
    link  = -1;
    while (link < 0) begin
      for (int n = LINK_COUNT - 1; n >= 0; n--) begin
        if (rx_video_count[n] > counts[n]) begin
          link = n;
        end
      end
      if (link < 0 && $realtime - start > limit) begin
        fail($sformatf("no video frame within %0.1f us of %s", limit / 1000.0, why));
        link = 0;
      end else if (link < 0) begin
        #20.0;
      end
    end
  endtask

  // The last line recorded by the source, for checks on where its copies went.
  function automatic line_entry last_line();
    for (int i = entries.size() - 1; i >= 0; i--) begin
      if (!entries[i].anc) begin
        return entries[i];
      end
    end
    return null;
  endfunction

  // Eight one-pixel lines in a row need every bank at once, so a bank still held by a lane drops one.
  task automatic fill_banks(string why);
    int sofs[LINK_COUNT];
    wait_credited(100000.0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      sofs[link] = rx_video_count[link];
    end
    for (int i = 0; i < 8; i++) begin
      source.line(1, 3);
    end
    drain(200000.0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (rx_video_count[link] == sofs[link]) begin
        fail($sformatf("link %0d carried none of eight lines after %s", link, why));
      end
    end
  endtask

  function automatic void register_anc(int unsigned container, bit optional);
    line_entry entry;
    if (by_key.exists(make_key(1'b1, container, 0))) begin
      return;
    end
    entry          = new_entry(1'b1, container, 0, 0, $realtime);
    entry.optional = optional;
    fill_anc_expectation(entry);
    add_key(entry);
  endfunction

  // Lines of one pixel around the end of a part reset. Those sampled in reset are ignored and the
  // rest are taken, so the chip numbers them consecutively from the first one it takes.
  task automatic line_burst(int group, int count, int gap);
    source.next_group    = group;
    source.next_index    = 1;
    source.next_strict   = 1'b1;
    source.next_optional = 1'b1;
    for (int i = 0; i < count; i++) begin
      source.line(1, gap);
    end
    source.next_group    = -1;
    source.next_strict   = 1'b0;
    source.next_optional = 1'b0;
  endtask

  // Waits for the chip's numbering of a group of lines, then continues the source from it.
  task automatic adopt_numbering(int group, realtime limit, string why);
    realtime start;
    bit      found;
    int unsigned container;
    int unsigned last_line;
    start = $realtime;
    found = 1'b0;
    while (!found && $realtime - start < limit) begin
      #1000.0;
      foreach (entries[i]) begin
        if (entries[i].group == group && entries[i].keyed) begin
          if (!found || entries[i].line > last_line) begin
            last_line = entries[i].line;
          end
          container = entries[i].container;
          found     = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("no line taken after %s arrived within %0.1f us", why, limit / 1000.0));
      return;
    end
    source.container   = container;
    source.line_number = last_line + 1;
    source.taken       = 1'b1;
    note($sformatf("after %s the chip numbers from container %0d", why, container));
  endtask

  task automatic frame_start();
    source.vsync(1'b1);
    source.blank(3);
    source.vsync(1'b0);
  endtask

  task automatic lines(int count, int pixels, int gap = 1, int backlog = 6);
    for (int i = 0; i < count; i++) begin
      wait_backlog(backlog, 400000.0);
      source.line(pixels, gap);
    end
  endtask

  // CREDIT AT THE TIMEOUT
  // A link goes down 1024 x TIMEOUT + 3 cycles after the credit it took last. The credit of frame 0 restarts the
  // count, and the credit of frame 1 follows that many cycles plus the offset later. Both reach the pin at the
  // same phase of clk_core, so the synchronizer delays them alike. A negative offset must keep the link up, and
  // a positive one must find it down with the line sent again elsewhere.
  localparam int EDGE_TIMEOUT = 2;

  task automatic credit_near_timeout(input int offset, output line_entry entry, output int link);
    int      counts[LINK_COUNT];
    realtime start;

    wait_credited(50000.0);
    counts = rx_video_count;
    source.line(64, 3);
    entry = last_line();
    next_video_link(counts, 20000.0, "a line for a credit at the timeout", link);
    rx_hold(link);
    rx_delay(link, 100000.0, 100000.0);

    start = $realtime;
    while (rx_owed(link) == 0 && $realtime - start < 20000.0) begin
      #20.0;
    end
    @(negedge clk_core);
    rx_credit_at(link, $realtime + 4.0 * core_period);
    repeat (1024 * EDGE_TIMEOUT + 3 + offset) begin
      @(negedge clk_core);
    end
    if (rx_owed(link) != 1) begin
      fail($sformatf("link %0d owes %0d credits when frame 1 of line (%0d, %0d) is credited, 1 expected", link,
                     rx_owed(link), entry.container, entry.line));
    end
    // Frame 1 has arrived, so a copy from here on counts as its reissue.
    if (offset > 0) begin
      link_down_event(link);
    end
    rx_credit_at(link, $realtime + 4.0 * core_period);
    #(8.0 * core_period + 100.0);
    rx_exact(link, 1'b0);
    rx_delay(link, 200.0, 900.0);
    note($sformatf("link %0d: frame 1 credited %0d cycles after the timeout from frame 0's credit", link, offset));

    if (offset > 0) begin
      start = $realtime;
      while (entry.copies[1] < 2 && $realtime - start < 80000.0) begin
        #1000.0;
      end
      if (entry.copies[1] < 2) begin
        fail($sformatf("link %0d stayed up with frame 1 credited %0d cycles after its timeout", link, offset));
      end
      mark_links();
      write_register(REG_RESTART, 16'(1 << link));
      wait_up(4'(1 << link), 200000.0, "RESTART after a late credit");
    end
  endtask

  // LINK FIFO UNDERRUN
  // A core clock slower than one word per 80 ns runs the link FIFO empty inside frame 1 of a line, which ends
  // in EOFa at once. The framer is not told and writes the rest of the frame, which the gearbox must discard.
  localparam realtime UNDERRUN_CORE_NS = 200.0;

  task automatic link_fifo_underrun(output int link);
    int        counts[LINK_COUNT];
    int        sofs;
    int        aborts;
    line_entry entry;

    wait_credited(50000.0);
    counts = rx_video_count;
    source.line(LINE_PIXELS, 3);
    entry          = last_line();
    entry.optional = 1'b1;
    next_video_link(counts, 20000.0, "a line to run its link FIFO empty", link);
    sofs   = rx_sof_count[link];
    aborts = rx_abort_count[link];
    wait_sof(link, sofs + 1, 20000.0, "frame 1 of a line to run its link FIFO empty");
    #2000.0;

    // The credit of the aborted frame frees the bank, so it waits until the framer has written the rest.
    rx_hold(link);
    aborts_allowed[link] = 1'b1;
    core_period = UNDERRUN_CORE_NS;
    wait_abort(link, aborts + 1, 10000.0, "a core clock too slow for the link");
    core_period = 8.695;
    void'($value$plusargs("period_ns=%f", core_period));
    aborts_allowed[link] = 1'b0;
    note($sformatf("link %0d: frame 1 of line (%0d, %0d) ended in EOFa with its link FIFO empty", link,
                   entry.container, entry.line));
    #12000.0;
    rx_release(link);
  endtask

  // WORKLOAD
  // Links 0 and 1 carry lines sent back to back, faster than two links can take them.
  task automatic test_workload();
    logic [23:0] writes[$];
    watchdog_ns = 1500000.0;
    mark_links();
    chip_reset();
    source.blank(1);
    writes = '{write_word(REG_TIMEOUT, 16'd4), write_word(REG_USER, 16'h003C), write_word(REG_RESET, 16'h0030)};
    send_packet(writes);
    link_down_event(2);
    link_down_event(3);
    wait_up(4'b0011, 200000.0, "chip reset");
    model_up_mask = 4'b0011;

    source.next_droppable = 1'b1;
    for (int i = 0; i < 24; i++) begin
      source.line(LINE_PIXELS, 1);
    end
    source.next_droppable = 1'b0;
    report_rate(4, 16);

    final_snapshot();
    check_accounting(0, 0);
    if (rx_sof_count[2] != 0 || rx_sof_count[3] != 0) begin
      fail("links 2 and 3 carried frames while their lanes were reset");
    end
  endtask

  // REFERENCE MODEL CROSS-CHECK
  logic [8:0] reference_bytes[0:25087] = '{default: 9'h100};

  task automatic test_crosscheck();
    logic [23:0] writes[$];
    int          file;
    int          base;
    bit          reference_ok;

    watchdog_ns = 600000.0;
    reference_ok = 1'b0;
    for (int i = 0; i < 25088; i++) begin
      reference_bytes[i] = 9'h100;
    end
    file = $fopen("tests/cases/crosscheck_frames.hex", "r");
    if (file == 0) begin
      fail("tests/cases/crosscheck_frames.hex is missing, so the frames cannot be compared with the model");
    end else begin
      $fclose(file);
      $readmemh("tests/cases/crosscheck_frames.hex", reference_bytes);
      reference_ok = 1'b1;
      for (int i = 0; i < 25088; i++) begin
        if (reference_bytes[i] > 9'h0FF) begin
          fail($sformatf("tests/cases/crosscheck_frames.hex holds %0d bytes, 25088 expected", i));
          reference_ok = 1'b0;
          break;
        end
      end
    end

    anc_model_valid      = 1'b1;
    source.anc_mandatory = 1'b1;
    capture_enable       = 1'b1;
    mark_links();
    chip_reset();
    source.blank(1);
    writes = '{write_word(REG_TIMEOUT, 16'd4), write_word(REG_USER, 16'h00A5)};
    send_packet(writes);
    source.line(LINE_PIXELS, 8);
    source.line(LINE_PIXELS, 8);
    wait_up(4'hF, 200000.0, "chip reset");
    drain(200000.0);

    if (captured_count != 4) begin
      fail($sformatf("%0d video frames captured, 4 expected", captured_count));
    end
    if (!reference_ok) begin
      return;
    end
    for (int copy = 0; copy < captured_count; copy++) begin
      base = (captured_link[copy] * 4 + int'(captured_line[copy]) * 2 + captured_frame[copy]) * 1568;
      if (reference_bytes[base] != 9'h0BC || reference_bytes[base + 1] != 9'h0B5 ||
          reference_bytes[base + 2] != 9'h036 || reference_bytes[base + 3] != 9'h036) begin
        fail($sformatf("reference frame for link %0d line %0d frame %0d does not start with SOFn3",
                       captured_link[copy], captured_line[copy], captured_frame[copy]));
      end
      for (int i = 0; i < VIDEO_BODY; i++) begin
        if (reference_bytes[base + 4 + i] != {1'b0, captured_body[copy][i]}) begin
          fail($sformatf("link %0d line %0d frame %0d differs from the reference model at byte %0d: %02h, model %02h",
                         captured_link[copy], captured_line[copy], captured_frame[copy], i + 4,
                         captured_body[copy][i], reference_bytes[base + 4 + i][7:0]));
          break;
        end
      end
    end
    note($sformatf("%0d frames compared with the reference model", captured_count));
  endtask

  // ANCILLARY FRAMES
  task automatic test_ancillary();
    logic [23:0] writes[$];
    int          sizes[5] = '{3, 1, 4, 2, 2};
    int          pixels[6] = '{1024, 77, 640, 1024, 3, 1023};
    int          count;

    watchdog_ns = 1200000.0;
    anc_model_valid      = 1'b1;
    source.anc_mandatory = 1'b1;
    start(16'd4, 8'h5A);
    count = 0;
    for (int container = 0; container < 5; container++) begin
      if (container == 2) begin
        writes = '{write_word(REG_USER, 16'h005B), write_word(REG_TIMEOUT, 16'd5)};
        source.vsync(1'b1);
        source.blank(2);
        send_packet(writes, GOOD, 1'b1);
        source.vsync(1'b0);
      end else begin
        frame_start();
      end
      for (int line = 0; line < sizes[container]; line++) begin
        wait_backlog(4, 400000.0);
        source.line(pixels[count % 6], 2);
        count++;
      end
    end
    drain(300000.0);

    // Hold every credit, so the next container finds the snapshot still held.
    for (int link = 0; link < LINK_COUNT; link++) begin
      rx_hold(link);
    end
    frame_start();
    source.line(200, 2);
    #3000.0;
    frame_start();
    source.next_anc_forbidden = 1'b1;
    source.line(200, 2);
    model_flags[6] = 1'b1;
    #4000.0;
    for (int link = 0; link < LINK_COUNT; link++) begin
      rx_release(link);
    end
    drain(200000.0);
    frame_start();
    source.line(300, 2);
    drain(200000.0);
  endtask

  // CONFIGURATION PACKETS
  task automatic test_config();
    logic [23:0] writes[$];

    watchdog_ns = 1200000.0;
    anc_model_valid      = 1'b1;
    source.anc_mandatory = 1'b1;
    start(16'd4, 8'h11, 8'h08);
    expect_irq(1'b0, 100.0, "start");

    write_register(REG_USER, 16'h0022);
    lines(1, 400);
    #2000.0;
    if (irq !== 1'b0) begin
      fail("irq set after good packets");
    end

    writes = '{write_word(REG_USER, 16'h0033)};
    send_packet(writes, BAD_CODE);
    expect_irq(1'b1, 3000.0, "a packet with a wrong code");
    lines(1, 400);
    write_register(REG_IRQ_CLEAR, 16'h0008);
    expect_irq(1'b0, 3000.0, "IRQ_CLEAR");
    lines(1, 400);

    writes = '{};
    send_packet(writes, BAD_COUNT_LOW);
    lines(1, 100);
    writes = '{write_word(REG_USER, 16'h0044), write_word(REG_USER, 16'h0044), write_word(REG_USER, 16'h0044),
               write_word(REG_USER, 16'h0044), write_word(REG_USER, 16'h0044)};
    send_packet(writes, BAD_COUNT_HIGH);
    lines(1, 100);
    writes = '{write_word(REG_USER, 16'h0045)};
    send_packet(writes, BAD_CHECK);
    lines(1, 100);
    writes = '{write_word(REG_USER, 16'h0046)};
    send_packet(writes, BAD_RESERVED);
    lines(1, 100);
    writes = '{write_word(REG_USER, 16'h0047), write_word(REG_TIMEOUT, 16'd9)};
    send_packet(writes, TRUNCATED);
    lines(1, 100);
    writes = '{write_word(REG_USER, 16'h0048)};
    send_packet(writes, TOO_LONG);
    expect_irq(1'b1, 3000.0, "bad packets");
    lines(1, 100);

    // Four writes: the unassigned address is ignored and the last USER wins.
    writes = '{write_word(REG_USER, 16'h0044), write_word(8'h7F, 16'h1234), write_word(REG_USER, 16'h0055),
               write_word(REG_TIMEOUT, 16'd5)};
    send_packet(writes);
    lines(2, 500);
    writes = '{write_word(REG_IRQ_CLEAR, 16'h00FF), write_word(REG_IRQ_MASK, 16'h0000)};
    send_packet(writes);
    expect_irq(1'b0, 3000.0, "IRQ_CLEAR of every flag");

    // A good and a bad packet in one blanking.
    source.vsync(1'b1);
    source.blank(2);
    writes = '{write_word(REG_USER, 16'h0066)};
    send_packet(writes, GOOD, 1'b1);
    writes = '{write_word(REG_USER, 16'h0067)};
    send_packet(writes, BAD_CHECK, 1'b1);
    source.vsync(1'b0);
    lines(2, 300);
    #3000.0;
    if (irq !== 1'b0) begin
      fail("irq set with IRQ_MASK zero");
    end
    writes = '{write_word(REG_IRQ_MASK, 16'h0008)};
    send_packet(writes);
    expect_irq(1'b1, 3000.0, "IRQ_MASK over a flag already set");
    lines(1, 300);
    drain(300000.0);
  endtask

  // FRAME START AFTER A LONG GAP
  // Once a link has sent six IDLE sets, a frame starts at the first four-byte boundary after its SOF reaches the
  // gearbox. Short lines go one at a time to idle links, each timed to the next of eight ordered sets after the
  // last EOF on the link that takes it. The delay from the line to its SOF may vary only by the four-byte
  // boundary (one set) and the crossings into clk_core and clk_link, so it must stay within two sets.
  localparam int GAP_STEPS = 8;

  task automatic frame_start_after_gap();
    int      counts[LINK_COUNT];
    int      link;
    int      taken;
    realtime set_ns;
    realtime phase;
    realtime sent;
    realtime delay;
    realtime earliest;
    realtime latest;

    set_ns = 4.0 * link_period;
    wait_credited(50000.0);
    counts = rx_video_count;
    source.line(8, 1);
    next_video_link(counts, 20000.0, "the first line of the gap sweep", link);
    earliest = 1.0e9;
    latest   = 0.0;
    for (int step = 0; step < GAP_STEPS; step++) begin
      // Each link has sent both frames of its last line by then, so the lines rotate over the links.
      #9000.0;
      link = (link + 1) % LINK_COUNT;
      do begin
        @(negedge clk_pix);
        phase = $realtime - rx_last_eof[link];
        phase = phase - 8.0 * set_ns * $floor(phase / (8.0 * set_ns));
      end while (phase < step * set_ns || phase >= step * set_ns + pix_period);
      counts = rx_video_count;
      source.line(8, 1);
      sent = $realtime;
      while (rx_video_count[link] == counts[link] && $realtime - sent < 20000.0) begin
        #10.0;
      end
      if (rx_video_count[link] == counts[link]) begin
        fail($sformatf("line %0d of the gap sweep not on link %0d within 20 us", step, link));
        return;
      end
      delay    = rx_last_sof[link] - sent;
      earliest = (delay < earliest) ? delay : earliest;
      latest   = (delay > latest) ? delay : latest;
    end
    note($sformatf("SOF %0.1f to %0.1f ns after a line, over %0d gaps", earliest, latest, GAP_STEPS));
    if (latest - earliest > 2.0 * set_ns) begin
      fail($sformatf("SOF %0.1f to %0.1f ns after a line, depending on the gap since the last EOF", earliest, latest));
    end
  endtask

  // SHORT AND LONG LINES
  task automatic test_short_long();
    int pixels[14] = '{1024, 9, 1024, 1, 100, 512, 513, 1021, 1022, 1023, 1025, 1100, 1500, 1024};
    int gaps[14]   = '{3, 1, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3};
    int          dropped_past_limit;

    watchdog_ns = 1500000.0;
    anc_model_valid      = 1'b1;
    source.anc_mandatory = 1'b1;
    start(16'd4, 8'h21);

    // A line whose pix_de falls for one clock after pixel 8 is two lines: nine pixels, then a whole one.
    frame_start();
    for (int i = 0; i < 14; i++) begin
      if (i != 2) begin
        wait_backlog(4, 400000.0);
      end
      source.line(pixels[i], gaps[i]);
    end
    drain(400000.0);
    frame_start_after_gap();
    drain(200000.0);

    // Lines 768 and later are dropped; line 767 ends with EOFt.
    frame_start();
    anc_model_valid       = 1'b0;
    source.next_droppable = 1'b1;
    for (int i = 0; i < LINE_LIMIT - 1; i++) begin
      source.line(1, 1);
    end
    source.next_droppable = 1'b0;
    wait_links_idle(20000.0, 300000.0);
    source.line(LINE_PIXELS, 3);
    dropped_past_limit = 0;
    for (int i = 0; i < 2; i++) begin
      source.line(100, 3);
      dropped_past_limit++;
    end
    drain(200000.0);
    final_snapshot();
    check_accounting(0, dropped_past_limit);
  endtask

  // LINE STORE OVERFLOW
  task automatic test_overflow();
    logic [23:0] writes[$];
    int          overflowed;
    int          link;
    int          sofs[LINK_COUNT];
    logic [3:0]  emptied;

    watchdog_ns = 2000000.0;
    start(16'd4, 8'h31, 8'h01);
    frame_start();
    lines(2, 512);
    drain(200000.0);

    // Every receiver stops returning credit, so every link times out.
    wait_credited(50000.0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      rx_hold(link);
      link_down_event(link);
    end
    source.next_droppable = 1'b1;
    for (int i = 0; i < 16; i++) begin
      source.line(256, 40);
    end
    expect_irq(1'b1, 60000.0, "lines dropped with every link down");

    // The next container's line 0 and the lines during the quiet time find no bank. The snapshot waits
    // for the first line written after them, and goes out ahead of it.
    mark_links();
    writes = '{write_word(REG_RESTART, 16'h000F)};
    send_packet(writes);
    for (int link = 0; link < LINK_COUNT; link++) begin
      rx_release(link);
    end
    source.anc_mandatory = 1'b1;
    source.line(256, 40);
    source.anc_mandatory = 1'b0;
    for (int i = 0; i < 4; i++) begin
      source.line(256, 40);
    end
    source.next_droppable = 1'b0;
    wait_up(4'hF, 200000.0, "RESTART of every link");
    wait_links_idle(20000.0, 300000.0);
    source.line(256, 40);
    drain(300000.0);
    wait_links_idle(20000.0, 300000.0);
    write_register(REG_IRQ_CLEAR, 16'h0001);
    expect_irq(1'b0, 2000.0, "IRQ_CLEAR");

    // A slow core clock lets the pixel FIFO fill, so words are dropped inside the line.
    core_period          = 50.0;
    credit_pulse_ns      = 110.0;
    source.next_overflow = 1'b1;
    source.line(LINE_PIXELS, 300);
    source.line(LINE_PIXELS, 300);
    source.next_overflow = 1'b0;
    source.blank(100);
    core_period     = 8.695;
    void'($value$plusargs("period_ns=%f", core_period));
    credit_pulse_ns = 21.0;
    drain(300000.0);
    overflowed = 0;
    foreach (entries[i]) begin
      overflowed += entries[i].overflow_seen;
    end
    if (overflowed == 0) begin
      fail("no line showed the overflow flag with the core clock slower than the pixel FIFO's fill");
    end

    final_snapshot();
    check_accounting(0, 0);
    if (last_anc_words[1][15:0] == 16'd0 || !last_anc_words[3][2]) begin
      fail($sformatf("status shows %0d pixel FIFO overflows, FLAGS %02h", last_anc_words[1][15:0],
                     last_anc_words[3][7:0]));
    end

    // Each link runs its link FIFO empty once, then must carry whole lines again.
    emptied = 4'd0;
    for (int i = 0; i < LINK_COUNT; i++) begin
      link_fifo_underrun(link);
      emptied[link] = 1'b1;
    end
    if (emptied != 4'hF) begin
      fail($sformatf("link FIFOs run empty on links %b only", emptied));
    end
    sofs = rx_video_count;
    lines(8, 64, 3, 4);
    drain(200000.0);
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (rx_video_count[n] == sofs[n]) begin
        fail($sformatf("link %0d carried no line after its link FIFO ran empty", n));
      end
    end
  endtask

  // LINK DOWN AND REISSUE
  task automatic test_link_down();
    logic [23:0] writes[$];
    int          aborts;
    int          sofs;
    int unsigned container;
    int unsigned line;
    longint      key;
    realtime     reset_at;
    realtime     hold_at;
    int          first_on_two;
    int          counts[LINK_COUNT];
    int          link;
    int          held;
    line_entry   entry;
    int          offsets[3] = '{2, 6, 10};
    line_entry   in_time[LINK_COUNT];
    logic [3:0]  edge_links;

    watchdog_ns = 2500000.0;
    start(16'd4, 8'h41);
    frame_start();

    // Frame 1 credited two cycles inside the timeout on every link, then two cycles outside it on one.
    write_register(REG_TIMEOUT, 16'(EDGE_TIMEOUT));
    edge_links = 4'd0;
    for (int i = 0; i < LINK_COUNT; i++) begin
      credit_near_timeout(-2, in_time[i], link);
      edge_links[link] = 1'b1;
    end
    credit_near_timeout(2, entry, link);
    write_register(REG_TIMEOUT, 16'd4);
    if (edge_links != 4'hF) begin
      fail($sformatf("credits at the timeout reached links %b only", edge_links));
    end
    foreach (in_time[i]) begin
      if (in_time[i].copies[0] != 1 || in_time[i].copies[1] != 1) begin
        fail($sformatf("line (%0d, %0d) credited inside its timeout arrived %0d and %0d times", in_time[i].container,
                       in_time[i].line, in_time[i].copies[0], in_time[i].copies[1]));
      end
    end

    // Lane 1 reset alone in the middle of a frame: the line goes out again at once elsewhere.
    sofs = rx_video_count[1];
    for (int attempt = 0; attempt < 4 && rx_video_count[1] == sofs; attempt++) begin
      source.line(64, 3);
      source.line(64, 3);
      #3000.0;
      if (rx_video_count[1] == sofs) begin
        drain(100000.0);
      end
    end
    if (rx_video_count[1] == sofs) begin
      fail("no line reached link 1");
    end
    #4000.0;
    aborts = rx_abort_count[1];
    link_down_event(1);
    writes = '{write_word(REG_RESET, 16'h0008)};
    send_packet(writes);
    reset_at = $realtime;
    wait_abort(1, aborts + 1, 2000.0, "the lane 1 reset");
    container = field(1, 4, 4);
    line      = field(1, 8, 2);
    key       = make_key(1'b0, container, line);
    drain(100000.0);
    if (!by_key.exists(key) || by_key[key].copies[1] == 0 || by_key[key].copy_link[1] == 1) begin
      fail($sformatf("line (%0d, %0d) aborted on link 1 never arrived complete elsewhere", container, line));
    end else if (by_key[key].copy_time[1] - reset_at > 40000.0) begin
      fail($sformatf("line (%0d, %0d) aborted on link 1 arrived elsewhere only %0.1f us after the lane reset",
                     container, line, (by_key[key].copy_time[1] - reset_at) / 1000.0));
    end

    // RESTART link 1, with a credit as soon as it sends LR.
    mark_links();
    credit_at_lr_until[1] = $realtime + 5000.0;
    write_register(REG_RESTART, 16'h0002);
    wait_up(4'b0010, 200000.0, "RESTART of link 1");
    sofs = rx_sof_count[1];
    lines(6, 128, 3, 3);
    drain(200000.0);
    if (rx_sof_count[1] - sofs < 2) begin
      fail("link 1 carried no line after its RESTART");
    end

    // The lane 1 reset left FLAGS bit 4 set.
    write_register(REG_IRQ_MASK, 16'h0010);
    expect_irq(1'b1, 3000.0, "IRQ_MASK over the link-down flag");
    write_register(REG_IRQ_CLEAR, 16'h0010);
    expect_irq(1'b0, 3000.0, "IRQ_CLEAR of the link-down flag");
    write_register(REG_IRQ_MASK, 16'h0000);
    irq_must_stay_low = 1'b1;

    // Receiver 2 stops returning credit: link 2 times out and its lines go out again elsewhere.
    rx_hold(2);
    link_down_event(2);
    hold_at = $realtime;
    sofs    = rx_sof_count[2];
    lines(6, 128, 3, 5);
    #30000.0;
    if (rx_sof_count[2] - sofs > CREDIT_LIMIT) begin
      fail("link 2 sent more than four frames without credit");
    end
    drain(200000.0);
    first_on_two = 0;
    foreach (entries[i]) begin
      if (!entries[i].anc && entries[i].copies[0] > 1 && entries[i].copy_link[0] == 2) begin
        first_on_two++;
      end
    end
    if (first_on_two == 0) begin
      fail("no line held on link 2 was sent again after its timeout");
    end
    rx_release(2);

    // A credit with nothing outstanding is dropped and counted.
    wait_links_idle(20000.0, 100000.0);
    rx_extra_credit(0);
    #3000.0;

    // Credits held 12 us each stay inside the timeout.
    rx_delay(3, 12000.0, 12000.0);
    lines(8, 128, 3, 4);
    drain(300000.0);
    rx_delay(3, 200.0, 900.0);

    mark_links();
    write_register(REG_RESTART, 16'h0004);
    wait_up(4'b0100, 200000.0, "RESTART of link 2");
    sofs = rx_sof_count[2];
    lines(6, 128, 3, 3);
    drain(200000.0);
    if (rx_sof_count[2] - sofs < 2) begin
      fail("link 2 carried no line after its RESTART");
    end

    // A receiver that stops returning credit during blanking takes the next ancillary frame, which
    // must go out again on another link once that link times out.
    wait_credited(50000.0);
    counts = rx_video_count;
    source.line(64, 3);
    next_video_link(counts, 20000.0, "a line ahead of the ancillary frame", link);
    drain(100000.0);
    wait_credited(50000.0);
    held = (link + 1) % LINK_COUNT;
    rx_hold(held);
    link_down_event(held);
    frame_start();
    source.anc_mandatory = 1'b1;
    source.line(64, 3);
    source.anc_mandatory = 1'b0;
    entry = source.last_anc;
    hold_at = $realtime;
    while (entry.copies[0] < 2 && $realtime - hold_at < 100000.0) begin
      #1000.0;
    end
    drain(100000.0);
    if (entry.copies[0] != 2 || entry.copy_link[0] != held) begin
      fail($sformatf("ancillary frame of container %0d: %0d copies, the first on link %0d, expected two with the first on link %0d",
                     entry.container, entry.copies[0], entry.copy_link[0], held));
    end
    mark_links();
    write_register(REG_RESTART, 16'(1 << held));
    rx_release(held);
    wait_up(4'(1 << held), 200000.0, "RESTART after the ancillary frame was lost");

    // A timeout with frame 1 in the lane, and a RESTART of that link a few cycles later, before the
    // lane acknowledges the abort. The line must go out once on another link.
    write_register(REG_TIMEOUT, 16'd2);
    foreach (offsets[i]) begin
      wait_credited(50000.0);
      counts = rx_video_count;
      source.line(64, 3);
      entry = last_line();
      next_video_link(counts, 20000.0, "a line that will time out", link);
      rx_hold(link);
      link_down_event(link);
      mark_links();
      writes = '{write_word(REG_RESTART, 16'(1 << link))};
      send_packet_at(writes, rx_last_sof[link] - ISSUE_TO_SOF_NS + (2051 + offsets[i]) * core_period,
                     "a RESTART after the timeout");
      rx_release(link);
      wait_up(4'(1 << link), 200000.0, "RESTART after a timeout");
      drain(100000.0);
      if (entry.copies[0] != 2 || entry.copies[1] != 1 || entry.copy_link[1] == link) begin
        fail($sformatf("line (%0d, %0d) timed out on link %0d: frames arrived %0d and %0d times, frame 1 first on link %0d",
                       entry.container, entry.line, link, entry.copies[0], entry.copies[1], entry.copy_link[1]));
      end
    end
    write_register(REG_TIMEOUT, 16'd4);
    fill_banks("the RESTARTs that met an abort");
    abort_ahead_of_descriptor();

    final_snapshot();
    if (last_anc_words[2][31:16] != 16'd1) begin
      fail($sformatf("status counts %0d credit errors, 1 expected", last_anc_words[2][31:16]));
    end
    if (last_anc_words[2][15:0] != 16'(7 + SWEEP_STEPS)) begin
      fail($sformatf("status counts %0d link-down events, %0d expected", last_anc_words[2][15:0], 7 + SWEEP_STEPS));
    end
    if (last_anc_words[1][63:48] == 16'd0) begin
      fail("status counts no reissued line");
    end
    if (last_anc_words[3][5:4] != 2'b11) begin
      fail($sformatf("FLAGS %02h lacks link down or credit error", last_anc_words[3][7:0]));
    end

    // The credit error left FLAGS bit 5 set.
    irq_must_stay_low = 1'b0;
    write_register(REG_IRQ_MASK, 16'h0020);
    expect_irq(1'b1, 3000.0, "IRQ_MASK over the credit-error flag");
    write_register(REG_IRQ_CLEAR, 16'h0020);
    expect_irq(1'b0, 3000.0, "IRQ_CLEAR of the credit-error flag");
  endtask

  // PIXEL PATH, DATAPATH AND CHIP RESETS
  task automatic test_resets_core();
    logic [23:0] writes[$];
    logic [23:0] words[$];
    int unsigned container;
    int          sofs;
    realtime     since;

    watchdog_ns = 2000000.0;
    anc_check_credit_errors = 1'b1;
    start(16'd4, 8'h51, 8'h0C);
    irq_must_stay_low = 1'b1;
    frame_start();
    lines(2, LINE_PIXELS, 3);

    // Pixel path reset from a packet right after another packet, hitting a line just begun.
    container = source.container;
    source.vsync(1'b1);
    source.blank(2);
    writes = '{write_word(REG_USER, 16'h005A)};
    send_packet(writes, GOOD, 1'b1);
    writes = '{write_word(REG_USER, 16'h003C), write_word(REG_RESET, 16'h0001)};
    build_packet(words, writes, GOOD);
    source.config_run(words);
    apply_packet(writes, GOOD);
    source.vsync(1'b0);
    register_anc(container + 1, 1'b1);
    source.next_group    = 1;
    source.next_index    = 0;
    source.next_optional = 1'b1;
    source.line(24, 2);
    line_burst(1, 12, 3);
    source.blank(20);
    adopt_numbering(1, 80000.0, "the pixel path reset");
    frame_start();
    lines(3, LINE_PIXELS, 3);
    drain(200000.0);

    // Datapath reset with frames on the links, lines and credits right after it ends.
    sofs = rx_sof_count[0] + rx_sof_count[1] + rx_sof_count[2] + rx_sof_count[3];
    lines(2, LINE_PIXELS, 3);
    while (rx_sof_count[0] + rx_sof_count[1] + rx_sof_count[2] + rx_sof_count[3] == sofs) begin
      #500.0;
    end
    #3000.0;
    mark_links();
    for (int link = 0; link < LINK_COUNT; link++) begin
      credit_at_lr_until[link] = $realtime + 5000.0;
    end
    source.vsync(1'b1);
    source.blank(2);
    writes = '{write_word(REG_RESET, 16'h0002)};
    build_packet(words, writes, GOOD);
    source.config_run(words);
    datapath_reset_model();
    source.vsync(1'b0);
    register_anc(0, 1'b1);
    line_burst(2, 12, 3);
    source.blank(20);
    wait_up(4'hF, 200000.0, "datapath reset");
    model_up_mask = 4'hF;
    adopt_numbering(2, 80000.0, "the datapath reset");
    frame_start();
    lines(3, LINE_PIXELS, 3);
    drain(200000.0);

    // Datapath reset followed by packets, one of them in the first cycles after the reset.
    source.vsync(1'b1);
    source.blank(2);
    writes = '{write_word(REG_RESET, 16'h0002)};
    build_packet(words, writes, GOOD);
    mark_links();
    source.config_run(words);
    datapath_reset_model();
    for (int i = 0; i < 16; i++) begin
      writes = '{write_word(REG_USER, 16'(8'h80 + i))};
      build_packet(words, writes, GOOD);
      source.config_run(words);
      set_user(8'h80 + i);
    end
    source.blank(4);
    source.vsync(1'b0);
    wait_up(4'hF, 200000.0, "second datapath reset");
    model_up_mask = 4'hF;
    lines(3, 512, 3);
    drain(200000.0);

    // Datapath resets with TIMEOUT 1 and no credit on any link. Every quiet count starts as the scheduler leaves
    // the reset and runs one whole timeout, so all links must leave LR in the same ordered set. The resets land at
    // different phases of the link clock.
    write_register(REG_TIMEOUT, 16'd1);
    for (int i = 0; i < 4; i++) begin
      wait_credited(50000.0);
      #(1000.0 + 7.0 * i);
      mark_links();
      write_register(REG_RESET, 16'h0002);
      datapath_reset_model();
      wait_up(4'hF, 50000.0, "a datapath reset with TIMEOUT 1");
      model_up_mask = 4'hF;
      for (int n = 1; n < LINK_COUNT; n++) begin
        if (rx_up_at[n] != rx_up_at[0]) begin
          fail($sformatf("after a datapath reset link %0d left LR at %0.1f ns and link 0 at %0.1f ns", n, rx_up_at[n],
                         rx_up_at[0]));
        end
      end
    end
    datapath_reset_idle_links();
    write_register(REG_TIMEOUT, 16'd4);
    lines(2, 300, 3);
    drain(200000.0);

    // Chip reset in the middle of a line and of frames, then a credit in the first cycle. A run whose
    // first pixel is sampled on the first edge out of reset is ignored, and the next one is line 0.
    fork
      source.line(LINE_PIXELS, 3);
      begin
        #5000.0;
        irq_must_stay_low = 1'b0;
        chip_reset_begin();
      end
    join
    source.blank(2);
    mark_links();
    chip_reset_end();
    for (int link = 0; link < LINK_COUNT; link++) begin
      rx_extra_credit(link);
    end
    source.blank(2);
    source.ignored_run(100, 2);
    anc_model_valid      = 1'b1;
    source.anc_mandatory = 1'b1;
    source.line(LINE_PIXELS, 3);
    configure(16'd4, 8'h52, 8'h0C);
    irq_must_stay_low = 1'b1;
    wait_up(4'hF, 200000.0, "chip reset");
    model_up_mask = 4'hF;
    lines(2, 300, 3);
    drain(200000.0);

    // Chip reset with a packet on the first edge out of reset, which is ignored, and one right after it.
    irq_must_stay_low = 1'b0;
    chip_reset_begin();
    #100.0;
    source.vsync(1'b1);
    mark_links();
    chip_reset_end();
    writes = '{write_word(REG_TIMEOUT, 16'd9), write_word(REG_USER, 16'h006A), write_word(REG_IRQ_MASK, 16'h0001)};
    build_packet(words, writes, GOOD);
    source.blank(2);
    source.config_run(words);
    writes = '{write_word(REG_TIMEOUT, 16'd4), write_word(REG_USER, 16'h006B), write_word(REG_IRQ_MASK, 16'h000C)};
    build_packet(words, writes, GOOD);
    source.config_run(words);
    apply_packet(writes, GOOD);
    source.blank(2);
    source.vsync(1'b0);
    irq_must_stay_low = 1'b1;
    source.line(700, 3);
    wait_up(4'hF, 100000.0, "chip reset with TIMEOUT 4 in its first packet");
    model_up_mask = 4'hF;
    lines(2, 300, 3);
    drain(200000.0);

    // Chip reset in test mode in the middle of a frame on link 0. Capture pulses follow it, so every reset
    // synchronizer has released when test_mode falls, and only the test-mode bypass has reset the chip. The
    // link output then resumes inside an IDLE set.
    sofs  = rx_video_count[0];
    since = $realtime;
    while (rx_video_count[0] == sofs && $realtime - since < 200000.0) begin
      if (undelivered() < 3) begin
        source.line(200, 3);
      end else begin
        #1000.0;
      end
    end
    #3000.0;
    irq_must_stay_low = 1'b0;
    mark_links();
    stop_clocks();
    test_mode = 1'b1;
    #1.0;
    chip_reset_begin();
    #20.0;
    rst_n = 1'b1;
    capture_pulses();
    #1.0;
    rx_resync_all();
    test_mode = 1'b0;
    #1.0;
    start_clocks();
    source.blank(2);
    configure(16'd4, 8'h53, 8'h0C);
    irq_must_stay_low = 1'b1;
    wait_up(4'hF, 200000.0, "chip reset in test mode");
    model_up_mask = 4'hF;
    lines(3, 300, 3);
    drain(200000.0);
    datapath_reset_in_test_mode();
    final_snapshot();
  endtask

  // SWEEPS AROUND THE ISSUE OF FRAME 1
  // Waits until both frames of a line have arrived on a link other than the one given.
  task automatic wait_moved(line_entry entry, int link, realtime limit, string why);
    realtime start;
    start = $realtime;
    while ((entry.copies[0] == 0 || entry.copies[1] == 0) && $realtime - start < limit) begin
      #500.0;
    end
    if (entry.copies[0] == 0 || entry.copies[1] == 0 || entry.copy_link[1] == link) begin
      fail($sformatf("line (%0d, %0d) %s: frames arrived %0d and %0d times, frame 1 first on link %0d",
                     entry.container, entry.line, why, entry.copies[0], entry.copies[1], entry.copy_link[1]));
    end
  endtask

  // ABORT AHEAD OF A DESCRIPTOR
  // A TIMEOUT of 1 for one cycle takes a link down in the cycles around the issue of frame 1 of its line. The
  // lane must see the descriptor before the abort, so frame 1 either starts and ends in EOFa or never starts.
  // The line must go out whole on another link before the link is restarted, and the sweep must reach both
  // outcomes.
  task automatic abort_ahead_of_descriptor();
    logic [23:0] writes[$];
    int          counts[LINK_COUNT];
    int          link;
    int          sofs;
    int          outcomes[2];
    line_entry   entry;
    realtime     down_at;

    outcomes = '{0, 0};
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      wait_credited(50000.0);
      counts = rx_video_count;
      source.line(64, 3);
      entry = last_line();
      next_video_link(counts, 20000.0, "a line to time out at its frame 1", link);
      rx_hold(link);
      link_down_event(link);
      sofs    = rx_sof_count[link];
      down_at = rx_last_sof[link] + FRAME1_ISSUE_NS + (SWEEP_FIRST + step) * core_period;
      writes  = '{write_word(REG_TIMEOUT, 16'd1), write_word(REG_TIMEOUT, 16'd4)};
      send_packet_at(writes, down_at - TIMEOUT_PULSE_NS, "a timeout at frame 1");
      wait_moved(entry, link, 60000.0, "taken down at its frame 1");
      if (rx_sof_count[link] - sofs > 1) begin
        fail($sformatf("link %0d started %0d frames after it went down", link, rx_sof_count[link] - sofs));
      end
      outcomes[(rx_sof_count[link] - sofs > 0) ? 1 : 0]++;
      note($sformatf("TIMEOUT at frame 1, step %0d: link %0d %s frame 1", step, link,
                     (rx_sof_count[link] > sofs) ? "started and aborted" : "never started"));

      mark_links();
      writes = '{write_word(REG_RESTART, 16'(1 << link))};
      send_packet(writes);
      rx_release(link);
      wait_up(4'(1 << link), 200000.0, "RESTART after a timeout at frame 1");
    end
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail($sformatf("the timeouts at frame 1 did not span its issue: frame 1 started %0d times in %0d",
                     outcomes[1], SWEEP_STEPS));
    end
  endtask

  // DESCRIPTOR AFTER A SHORT LANE RESET
  // RESTART of a link in the cycles around the issue of frame 1 of its line, while a credit comes back on
  // another link and holds the reset event back. The link must start no frame after its reset until its
  // quiet time is over, and the line must go out whole on another link. A packet lands on a pixel clock
  // edge, so the steps are half a cycle apart to reach every cycle.
  task automatic descriptor_after_lane_reset();
    logic [23:0] writes[$];
    int          counts[LINK_COUNT];
    int          link;
    int          other;
    int          sofs;
    line_entry   entry;
    realtime     reset_at;
    realtime     credit_at;
    realtime     start;

    for (int step = 0; step < 2 * SWEEP_STEPS; step++) begin
      wait_credited(50000.0);
      counts = rx_video_count;
      source.line(64, 3);
      next_video_link(counts, 20000.0, "a line whose credit comes back with the RESTART", other);
      rx_hold(other);
      counts = rx_video_count;
      source.line(64, 3);
      entry = last_line();
      next_video_link(counts, 20000.0, "a line to meet a RESTART at its frame 1", link);
      link_down_event(link);
      sofs      = rx_sof_count[link];
      reset_at  = rx_last_sof[link] + FRAME1_ISSUE_NS + (SWEEP_FIRST + step / 2.0) * core_period;
      credit_at = reset_at + core_period - CREDIT_TAKEN_NS;

      // The credit of the other line's frame 0 is taken in the cycle the reset event would be.
      start = $realtime;
      while (rx_owed(other) == 0 && $realtime - start < 20000.0) begin
        #100.0;
      end
      rx_release_late(other, credit_at - $realtime, credit_at - $realtime);
      mark_links();
      writes = '{write_word(REG_RESTART, 16'(1 << link))};
      send_packet_at(writes, reset_at - RESTART_PULSE_NS, "a RESTART at frame 1");
      wait_up(4'(1 << link), 200000.0, "RESTART at frame 1");
      if (rx_sof_count[link] != sofs) begin
        fail($sformatf("link %0d started a frame after its RESTART at frame 1, before its quiet time ended", link));
      end
      wait_moved(entry, link, 100000.0, "restarted at its frame 1");
    end
  endtask

  // LANE RESETS
  task automatic test_resets_lanes();
    logic [23:0] writes[$];
    int          aborts;
    int          sofs[LINK_COUNT];
    realtime     reset_at;
    realtime     pulse_at;

    watchdog_ns = 2000000.0;
    anc_check_credit_errors = 1'b1;
    start(16'd4, 8'h61, 8'h0C);
    irq_must_stay_low = 1'b1;
    frame_start();

    // Each lane alone, in the middle of a frame, then credits around the end of its reset.
    for (int lane = 0; lane < LINK_COUNT; lane++) begin
      int      sent;
      realtime since;
      sent  = rx_video_count[lane];
      since = $realtime;
      while (rx_video_count[lane] == sent && $realtime - since < 200000.0) begin
        if (undelivered() < 3) begin
          source.line(200, 3);
        end else begin
          #1000.0;
        end
      end
      #3000.0;
      aborts = rx_abort_count[lane];
      link_down_event(lane);
      writes = '{write_word(REG_RESET, 16'(1 << (2 + lane)))};
      pulse_at = $realtime + 6.0 * pix_period + PACKET_LEAD_NS;
      send_packet_at(writes, pulse_at - RESTART_PULSE_NS, $sformatf("the lane %0d reset", lane));
      reset_at = $realtime;
      wait_abort(lane, aborts + 1, 2000.0, $sformatf("the lane %0d reset", lane));
      note($sformatf("lane %0d reset: EOFa taken %0.1f ns after the pulse", lane, rx_last_abort[lane] - pulse_at));
      // The pulse itself can fall one pixel clock late.
      if (rx_last_abort[lane] - pulse_at > pix_period + EOFA_AFTER_PULSE_NS) begin
        fail($sformatf("link %0d: EOFa taken %0.1f ns after its lane reset, %0.1f ns allowed", lane,
                       rx_last_abort[lane] - pulse_at, pix_period + EOFA_AFTER_PULSE_NS));
      end
      while ($realtime - reset_at < 1200.0) begin
        #40.0;
        if ($realtime - reset_at > 300.0) begin
          rx_extra_credit(lane);
        end
      end
    end
    #20000.0;

    // RESTART each link, with a credit as soon as it sends LR. Lanes 1 to 3 also get a lane reset in
    // the same packet, in either order, so their pulses last 65 or 66 cycles.
    mark_links();
    for (int lane = 0; lane < LINK_COUNT; lane++) begin
      logic [23:0] restart;
      logic [23:0] reset;
      restart = write_word(REG_RESTART, 16'(1 << lane));
      reset   = write_word(REG_RESET, 16'(1 << (2 + lane)));
      case (lane)
        0:       writes = '{restart};
        1:       writes = '{reset, restart};
        2:       writes = '{restart, reset};
        default: writes = '{restart, reset, restart};
      endcase
      credit_at_lr_until[lane] = $realtime + 5000.0;
      send_packet(writes);
      source.blank(40);
    end
    wait_up(4'hF, 200000.0, "RESTART of each link");
    for (int link = 0; link < LINK_COUNT; link++) begin
      sofs[link] = rx_sof_count[link];
    end
    lines(8, 200, 3, 5);
    drain(300000.0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (rx_sof_count[link] - sofs[link] < 2) begin
        fail($sformatf("link %0d carried no line after its RESTART", link));
      end
    end
    descriptor_after_lane_reset();
    final_snapshot();
    if (last_anc_words[2][31:16] != 16'd0) begin
      fail($sformatf("status counts %0d credit errors from credits sent while links were down or quiet",
                     last_anc_words[2][31:16]));
    end
    if (last_anc_words[2][15:0] != 16'(4 + 2 * SWEEP_STEPS)) begin
      fail($sformatf("status counts %0d link-down events, %0d expected", last_anc_words[2][15:0],
                     4 + 2 * SWEEP_STEPS));
    end
  endtask

  // CREDITS HELD OVER RESETS
  // Receivers hold four frames each over a reset and return the credits 1 to 20 us later, which the
  // chip must ignore. Then each link must work with exactly four fresh credits.
  task automatic hold_four(logic [3:0] mask);
    logic [23:0] writes[$];
    realtime     start;
    bit          done;
    writes = '{write_word(REG_TIMEOUT, 16'd12)};
    send_packet(writes);
    wait_credited(50000.0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (mask[link]) begin
        rx_keep_over_lr(link, 1'b1);
        rx_hold(link);
      end
    end

    // With every receiver holding, eight lines fill every bank and every credit.
    if (mask == 4'hF) begin
      for (int i = 0; i < 8; i++) begin
        source.line(48, 3);
      end
    end
    start = $realtime;
    done  = 1'b0;
    while (!done && $realtime - start < 90000.0) begin
      if (mask != 4'hF && undelivered() < 4) begin
        source.line(48, 3);
      end else begin
        #500.0;
      end
      done = 1'b1;
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (mask[link] && rx_owed(link) < CREDIT_LIMIT) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      fail($sformatf("receivers %b never held four frames: they hold %0d, %0d, %0d and %0d", mask, rx_owed(0),
                     rx_owed(1), rx_owed(2), rx_owed(3)));
    end
  endtask

  task automatic resume(logic [3:0] mask, realtime limit, string why);
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (mask[link]) begin
        rx_release_late(link, 1000.0, 20000.0);
      end
    end
    wait_up(mask, limit, why);
    for (int link = 0; link < LINK_COUNT; link++) begin
      rx_keep_over_lr(link, 1'b0);
    end
  endtask

  task automatic test_credit_hold();
    logic [23:0] writes[$];

    watchdog_ns = 3000000.0;
    anc_check_credit_errors = 1'b1;
    start(16'd4, 8'h71);
    frame_start();

    // Chip reset
    hold_four(4'hF);
    mark_links();
    chip_reset();
    for (int link = 0; link < LINK_COUNT; link++) begin
      rx_release_late(link, 1000.0, 20000.0);
    end
    source.blank(1);
    configure(16'd4, 8'h72);
    wait_up(4'hF, 200000.0, "chip reset with credits held");
    for (int link = 0; link < LINK_COUNT; link++) begin
      rx_keep_over_lr(link, 1'b0);
    end
    model_up_mask = 4'hF;
    frame_start();
    lines(6, 256, 3, 6);
    drain(200000.0);

    // Datapath reset
    hold_four(4'hF);
    mark_links();
    writes = '{write_word(REG_TIMEOUT, 16'd4), write_word(REG_RESET, 16'h0002)};
    send_packet(writes);
    datapath_reset_model();
    resume(4'hF, 200000.0, "datapath reset with credits held");
    model_up_mask = 4'hF;
    frame_start();
    lines(6, 256, 3, 6);
    drain(200000.0);

    // Lane reset, then RESTART once the held credits are back.
    hold_four(4'b0010);
    link_down_event(1);
    writes = '{write_word(REG_RESET, 16'h0008)};
    send_packet(writes);
    rx_release_late(1, 1000.0, 20000.0);
    #21000.0;
    mark_links();
    writes = '{write_word(REG_TIMEOUT, 16'd4), write_word(REG_RESTART, 16'h0002)};
    send_packet(writes);
    wait_up(4'b0010, 200000.0, "RESTART after a lane reset");
    rx_keep_over_lr(1, 1'b0);
    lines(6, 256, 3, 6);
    drain(200000.0);

    // RESTART of a link that is up.
    hold_four(4'b0100);
    mark_links();
    link_down_event(2);
    writes = '{write_word(REG_RESTART, 16'h0004)};
    send_packet(writes);
    rx_release_late(2, 1000.0, 20000.0);
    write_register(REG_TIMEOUT, 16'd4);
    wait_up(4'b0100, 200000.0, "RESTART of an up link");
    rx_keep_over_lr(2, 1'b0);
    lines(6, 256, 3, 6);
    drain(200000.0);

    // A receiver that cancels its owed credits on LR.
    hold_four(4'b1000);
    rx_keep_over_lr(3, 1'b0);
    mark_links();
    link_down_event(3);
    writes = '{write_word(REG_RESTART, 16'h0008)};
    send_packet(writes);
    write_register(REG_TIMEOUT, 16'd4);
    wait_up(4'b1000, 200000.0, "RESTART with credits cancelled by LR");
    rx_release(3);
    lines(8, 256, 3, 6);
    drain(200000.0);
    final_snapshot();
    if (last_anc_words[2][31:16] != 16'd0) begin
      fail($sformatf("status counts %0d credit errors from stale credits", last_anc_words[2][31:16]));
    end
  endtask

  // RESTART AT THE CRC
  // A RESTART of the link that carries a frame, aimed at points from before its CRC unit to the last CRC bytes at
  // the pins. Ancillary frames and frame 0 of video lines take turns. Each frame must end in EOFa, or else whole with
  // its CRC, which the receiver checks. The sweep must reach both outcomes for each kind, so that it spans the end
  // of the frame. The lane's reset falls 7 to 23 ns ahead of the aim, as the packet lands on a pixel clock edge, so
  // the steps put it from about 70 ns to 20 ns before the EOF's K28.5 leaves the pins.
  localparam int      CRC_STEPS      = 10;
  localparam realtime CRC_FIRST_NS   = -48.0;
  localparam realtime CRC_STEP_NS    = 4.0;
  localparam realtime HEADER_SEEN_NS = 400.0;   // after the SOF is taken, the receiver holds the header

  task automatic restart_at_crc();
    logic [23:0] writes[$];
    int          counts[LINK_COUNT];
    int          link;
    int          aborts;
    int          good;
    int          outcomes[2][3];
    bit          anc;
    line_entry   entry;
    realtime     start;
    realtime     sof_at;
    realtime     eof_at;
    realtime     aim;
    realtime     restarted_at[LINK_COUNT];
    bit          all_up;
    string       kinds[2] = '{"video", "ancillary"};
    string       ending;

    watchdog_ns          = $realtime + 1000000.0;
    source.anc_mandatory = 1'b1;
    restarted_at         = '{default: 0.0};
    outcomes             = '{default: '{default: 0}};
    write_register(REG_TIMEOUT, 16'd2);
    for (int step = 0; step < 2 * CRC_STEPS; step++) begin
      anc = (step % 2 == 0);
      aim = CRC_FIRST_NS + (step / 2) * CRC_STEP_NS;

      // A copy sent again from an earlier step also starts frames, so the frame is known by its header.
      for (int n = 0; n < LINK_COUNT; n++) begin
        counts[n] = anc ? rx_sof_count[n] - rx_video_count[n] : rx_video_count[n];
      end
      frame_start();
      source.line(8, 3);
      entry = anc ? source.last_anc : last_line();
      start = $realtime;
      link  = -1;
      while (link < 0 && $realtime - start < 100000.0) begin
        #20.0;
        for (int n = 0; n < LINK_COUNT; n++) begin
          if ((anc ? rx_sof_count[n] - rx_video_count[n] : rx_video_count[n]) > counts[n]) begin
            counts[n]++;
            sof_at = rx_last_sof[n];
            aborts = rx_abort_count[n];
            good   = frames_seen[n];
            #(HEADER_SEEN_NS);
            if (field(n, 4, 4) == entry.container && field(n, 8, 2) == entry.line && frame_buffer[n][3][0] == 1'b0) begin
              link = n;
              break;
            end
          end
        end
      end
      if (link < 0) begin
        fail($sformatf("no %s frame of container %0d within 100 us for a RESTART at its CRC", kinds[anc],
                       entry.container));
        return;
      end

      // The SOF is taken three and a half bytes after its K28.5 leaves the pins. A whole first copy must count as
      // received before the link goes down, so the down is noted once the frame has ended.
      eof_at = sof_at - 3.5 * link_period + ((anc ? ANC_BODY : VIDEO_BODY) + 4) * link_period;
      aborts_allowed[link] = 1'b1;
      writes = '{write_word(REG_RESTART, 16'(1 << link))};
      send_packet_at(writes, eof_at + aim - RESTART_PULSE_NS, "a RESTART at the CRC");
      restarted_at[link] = $realtime;
      while (rx_last_eof[link] < sof_at && $realtime < eof_at + 2000.0) begin
        #20.0;
      end
      link_down_event(link);
      if (rx_abort_count[link] != aborts) begin
        outcomes[anc][0]++;
        ending = "EOFa";
      end else if (frames_seen[link] != good) begin
        outcomes[anc][1]++;
        ending = "whole";
      end else begin
        outcomes[anc][2]++;
        ending = "neither EOFa nor whole";
      end
      note($sformatf("RESTART of link %0d aimed %0.1f ns from the EOF of the %s frame of container %0d: %s", link,
                     aim, kinds[anc], entry.container, ending));

      // The snapshot goes out again before the next container, or that container would find it held.
      if (anc) begin
        start = $realtime;
        while (entry.copies[0] < ((ending == "whole") ? 2 : 1) && $realtime - start < 40000.0) begin
          #100.0;
        end
        #2000.0;
      end
    end

    // Every restarted link comes up again before the lines are drained.
    start  = $realtime;
    all_up = 1'b0;
    while (!all_up && $realtime - start < 100000.0) begin
      #1000.0;
      all_up = 1'b1;
      for (int n = 0; n < LINK_COUNT; n++) begin
        all_up &= (rx_up_at[n] > restarted_at[n]);
      end
    end
    if (!all_up) begin
      fail("links restarted at the CRC did not all come up");
    end
    write_register(REG_TIMEOUT, 16'd4);
    drain(200000.0);

    for (int kind = 0; kind < 2; kind++) begin
      if (outcomes[kind][2] != 0 || outcomes[kind][0] == 0 || outcomes[kind][1] == 0) begin
        fail($sformatf("RESTART at the CRC of %s frames: %0d ended in EOFa, %0d whole and %0d neither", kinds[kind],
                       outcomes[kind][0], outcomes[kind][1], outcomes[kind][2]));
      end else begin
        note($sformatf("PASS RESTART at the CRC of %s frames: %0d ended in EOFa and %0d whole", kinds[kind],
                       outcomes[kind][0], outcomes[kind][1]));
      end
    end
  endtask

  // LINK RESET DURING A DATAPATH RESET
  // Datapath resets at random phases with every link up and idle, and TIMEOUT 1 in force. Each link must send IDLE
  // through the pulse and start LR only once the pulse has ended, so the receiver sees exactly one LR run, which
  // starts after the pulse.
  localparam int IDLE_RESETS = 24;

  task automatic datapath_reset_idle_links();
    logic [23:0] writes[$];
    int          runs[LINK_COUNT];
    realtime     pulse_at;
    realtime     pulse_end;
    int          misses;

    misses = 0;
    writes = '{write_word(REG_RESET, 16'h0002)};
    for (int i = 0; i < IDLE_RESETS; i++) begin
      wait_credited(50000.0);
      #(1000.0 + $urandom_range(0, 999) / 10.0);
      mark_links();
      runs      = rx_lr_count;
      pulse_at  = $realtime + 6.0 * pix_period + PACKET_LEAD_NS + $urandom_range(0, 99) / 10.0;
      pulse_end = pulse_at + 64.0 * core_period;
      send_packet_at(writes, pulse_at - RESTART_PULSE_NS, "a datapath reset with idle links");
      datapath_reset_model();
      wait_up(4'hF, 50000.0, "a datapath reset with idle links");
      model_up_mask = 4'hF;
      for (int n = 0; n < LINK_COUNT; n++) begin
        if (rx_lr_count[n] - runs[n] != 1 || rx_lr_start[n] < pulse_end) begin
          misses++;
          fail($sformatf("link %0d: %0d LR runs after a datapath reset, the last taken %0.1f ns after the pulse began",
                         n, rx_lr_count[n] - runs[n], rx_lr_start[n] - pulse_at));
        end
      end
    end
    if (misses == 0) begin
      note($sformatf("PASS datapath resets with idle links: %0d resets, IDLE on every link until each pulse ended",
                     IDLE_RESETS));
    end
  endtask

  // DATAPATH RESET IN TEST MODE
  // With test_mode high and scan_en low the clocks run from their pads, and the part resets are masked. A datapath
  // reset packet there still pulses each lane's rst_part_n, which the lanes must ignore. It lands in the zero
  // payload of a short line's frame 0, so the receiver can follow the frame through test mode.
  task automatic datapath_reset_in_test_mode();
    logic [23:0] writes[$];
    int          counts[LINK_COUNT];
    int          link;
    int          aborts;
    int          good;
    realtime     start;

    wait_credited(50000.0);
    counts = rx_video_count;
    source.line(8, 3);
    next_video_link(counts, 20000.0, "a line for a datapath reset in test mode", link);
    aborts = rx_abort_count[link];
    good   = frames_seen[link];
    #2000.0;

    // The test pins change with the clocks stopped.
    stop_clocks();
    rx_blind  = 4'(1 << link);
    test_mode = 1'b1;
    #1.0;
    start_clocks();
    writes = '{write_word(REG_RESET, 16'h0002)};
    send_packet(writes);
    #(64.0 * core_period + 400.0);
    stop_clocks();
    test_mode = 1'b0;
    #1.0;
    rx_blind = 4'd0;
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (n != link) begin
        rx_resync(n);
      end
    end
    start_clocks();

    start = $realtime;
    while (rx_abort_count[link] == aborts && frames_seen[link] == good && $realtime - start < 20000.0) begin
      #100.0;
    end
    if (rx_abort_count[link] != aborts || frames_seen[link] != good + 1) begin
      fail($sformatf("link %0d: frame 0 of a line, %s after a datapath reset in test mode", link,
                     (rx_abort_count[link] != aborts) ? "ended in EOFa" : "not received whole"));
    end else begin
      note($sformatf("PASS datapath reset in test mode: frame 0 on link %0d arrived whole", link));
    end
    drain(100000.0);
  endtask

  // SCHEDULER SCENARIOS
  // Named cases selected by +scenario=NAME,NAME.
  task automatic scenario_simultaneous_credits();
    frame_start();
    for (int round = 0; round < 3; round++) begin
      wait_credited(50000.0);
      for (int link = 0; link < LINK_COUNT; link++) begin
        rx_hold(link);
      end
      lines(6, 64, 3, 8);
      #20000.0;
      for (int link = 0; link < LINK_COUNT; link++) begin
        rx_release_late(link, 300.0, 300.0);
      end
      drain(200000.0);
    end
  endtask

  task automatic scenario_credit_burst();
    frame_start();
    for (int round = 0; round < 3; round++) begin
      int sent;
      wait_credited(50000.0);
      rx_hold(round);
      sent = rx_sof_count[round];
      lines(8, 64, 3, 8);
      wait_sof(round, sent + 1, 40000.0, "credit burst");
      #25000.0;
      rx_release(round);
      drain(200000.0);
    end
  endtask

  task automatic test_scenarios();
    string list;
    string name;
    watchdog_ns = 2000000.0;
    if (!$value$plusargs("scenario=%s", list)) begin
      list = "simultaneous_credits,credit_burst";
    end
    start(16'd4, 8'h81);
    while (list.len() > 0) begin
      int comma;
      comma = -1;
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ",") begin
          comma = i;
          break;
        end
      end
      if (comma < 0) begin
        name = list;
        list = "";
      end else begin
        name = list.substr(0, comma - 1);
        list = list.substr(comma + 1, list.len() - 1);
      end
      note($sformatf("scenario %s", name));
      case (name)
        "simultaneous_credits": scenario_simultaneous_credits();
        "credit_burst":         scenario_credit_burst();
        default:                fail($sformatf("unknown scenario %s", name));
      endcase
    end
  endtask

  // SCAN SHIFT
  // clk_pix and clk_link stand still, and clk_core clocks every domain at the 25 MHz shift rate.
  localparam realtime SHIFT_PERIOD_NS = 40.0;
  localparam int      FLUSH_CLOCKS    = 420;   // more than the 400 flops of the longest chain

  bit shift_clock_on = 1'b0;

  initial begin
    forever begin
      wait (shift_clock_on);
      #(SHIFT_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  task automatic test_shift();
    logic [23:0] writes[$];
    logic [23:0] good[$];
    logic [23:0] bad[$];
    logic [26:0] carried;
    int          chains;

    watchdog_ns = 200000.0;
    stop_clocks();
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    pixels_on_core = 1'b1;
    shift_clock_on = 1'b1;

    // A stitched netlist shifts every flop here, while its lanes run from their RTL and take the top's flops as
    // descriptors. Zeros are therefore shifted under rst_n first, which clears the flops without a reset too,
    // so that the pulse below is the only one that reaches a lane.
    source.scan_in(27'd0, FLUSH_CLOCKS);
    rst_n = 1'b1;

    // One clock of ones walks down every chain that starts on pix_rgb. The RTL's scan taps show zero
    // throughout, and pix_de stays low, so the capture takes nothing.
    carried = 27'd0;
    for (int clock = 0; clock < FLUSH_CLOCKS; clock++) begin
      source.scan_in((clock == 0) ? 27'h0FF_FFFF : 27'd0, 1);
      carried |= link_data[26:0];
    end
    if (link_data[26:0] !== 27'd0) begin
      fail($sformatf("scan outputs %07h after the walking one has passed", link_data[26:0]));
    end
    chains = $countones(carried);

    if (chains > 0) begin
      note($sformatf("%0d scan outputs carried the walking one, so the netlist is stitched and no packet is sent",
                     chains));
      rst_n = 1'b0;
      source.scan_in(27'd0, 2);
    end else begin
      // Scan enable holds every clock gate open, so each pixel FIFO entry reloads the capture's output at
      // every edge, and the core reads an entry as it stands a few edges after its write. Packets sent back
      // to back, each twice, still reach the parser whole from the second copy on.
      if (irq !== 1'b0) begin
        fail("irq high before any packet in shift");
      end
      writes = '{write_word(REG_IRQ_MASK, 16'h0008)};
      build_packet(good, writes, GOOD);
      writes = '{write_word(REG_USER, 16'h0077)};
      build_packet(bad, writes, BAD_CHECK);
      source.vsync(1'b1);
      source.config_run(good);
      source.config_run(good);
      source.config_run(bad);
      source.config_run(bad);
      source.vsync(1'b0);
      expect_irq(1'b1, 100 * SHIFT_PERIOD_NS, "packets on the pixel pins with clk_pix stopped in shift");
      if (irq === 1'b1) begin
        note("the pixel domain took the packets on clk_core in shift");
      end
    end
    shift_clock_on = 1'b0;
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    set_user(0);
    set_timeout(16);
    verbose = $test$plusargs("verbose");
    $display("run %s, clk_core period %0.3f ns", test_name, core_period);
    power_up();
    case (test_name)
      "workload":      test_workload();
      "crosscheck":    test_crosscheck();
      "ancillary":     test_ancillary();
      "config":        test_config();
      "short_long":    test_short_long();
      "overflow":      test_overflow();
      "link_down":     test_link_down();
      "resets_core":   test_resets_core();
      "resets_lanes":  begin
        test_resets_lanes();
        restart_at_crc();
      end
      "resets_crc":       begin
        start(16'd4, 8'h63);
        restart_at_crc();
      end
      "resets_idle_lr":   begin
        start(16'd1, 8'h56);
        datapath_reset_idle_links();
      end
      "resets_test_mode": begin
        start(16'd4, 8'h57);
        datapath_reset_in_test_mode();
      end
      "credit_hold":   test_credit_hold();
      "scenarios":     test_scenarios();
      "shift":         test_shift();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
