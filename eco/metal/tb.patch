--- a/tb/vtx_chip_tb.sv
+++ b/tb/vtx_chip_tb.sv
@@ -194,6 +194,15 @@
     endcase
   endfunction
 
+  function automatic void rx_drive(int link, bit level);
+    case (link)
+      0:       rx0.drive_level(level);
+      1:       rx1.drive_level(level);
+      2:       rx2.drive_level(level);
+      default: rx3.drive_level(level);
+    endcase
+  endfunction
+
   function automatic void rx_resync_all();
     rx0.resync = 1'b1;
     rx1.resync = 1'b1;
@@ -241,6 +250,7 @@
              aborted_headers, mask_bits_known);
     $display("reissue counts: %0d first copies, %0d exact; %0d later copies, %0d exact", first_copies, first_exact,
              later_copies, later_exact);
+    $display("FLAGS bit 7: %0d snapshots judged, %0d of them exactly", up_flag_snapshots, up_flag_exact);
     $display("run %s ended at %0.1f us", test_name, $realtime / 1000.0);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -418,7 +428,12 @@
         REG_TIMEOUT:   set_timeout(int'(writes[i][15:0]));
         REG_USER:      set_user(int'(writes[i][7:0]));
         REG_IRQ_MASK:  irq_mask_model = writes[i][7:0];
-        REG_IRQ_CLEAR: model_flags &= ~writes[i][7:0];
+        REG_IRQ_CLEAR: begin
+          model_flags &= ~writes[i][7:0];
+          if (writes[i][7]) begin
+            up_flag_clear($realtime - 100.0, $realtime + 1000.0);
+          end
+        end
         default:       ;
       endcase
     end
@@ -533,6 +548,7 @@
 
   task automatic chip_reset_begin();
     rst_n = 1'b0;
+    up_flag_clear($realtime, $realtime);
     pixel_resets++;
     lose_all();
     all_links_down_event();
@@ -565,6 +581,7 @@
   // Datapath reset from a packet: every line not yet delivered is lost and the counters restart.
   // The reset is noted within a few pixel clocks of its pulse, so every link is in reset or quiet a microsecond later.
   function automatic void datapath_reset_model();
+    up_flag_clear($realtime - 100.0, $realtime + 1500.0);
     lose_all();
     all_links_down_event();
     for (int link = 0; link < LINK_COUNT; link++) begin
@@ -1408,6 +1425,7 @@
     logic [3:0]  edge_links;
 
     watchdog_ns = 2500000.0;
+    up_flag_checked_all = 1'b1;
     start(16'd4, 8'h41);
     frame_start();
 
@@ -1605,6 +1623,12 @@
     expect_irq(1'b1, 3000.0, "IRQ_MASK over the credit-error flag");
     write_register(REG_IRQ_CLEAR, 16'h0020);
     expect_irq(1'b0, 3000.0, "IRQ_CLEAR of the credit-error flag");
+
+    // The RESTARTs left FLAGS bit 7 set.
+    write_register(REG_IRQ_MASK, 16'h0080);
+    expect_irq(1'b1, 3000.0, "IRQ_MASK over the link-up flag");
+    write_register(REG_IRQ_CLEAR, 16'h0080);
+    expect_irq(1'b0, 3000.0, "IRQ_CLEAR of the link-up flag");
   endtask
 
   // TWO TIMEOUTS IN A ROW
@@ -2078,6 +2102,7 @@
 
     watchdog_ns = 2000000.0;
     anc_check_credit_errors = 1'b1;
+    up_flag_checked_all     = 1'b1;
     start(16'd4, 8'h61, 8'h0C);
     irq_must_stay_low = 1'b1;
     frame_start();
@@ -2159,6 +2184,11 @@
       fail($sformatf("status counts %0d link-down events, %0d expected", last_anc_words[2][15:0],
                      4 + 2 * SWEEP_STEPS + SATURATION_RESTARTS));
     end
+
+    // The RESTARTs left FLAGS bit 7 set.
+    irq_must_stay_low = 1'b0;
+    write_register(REG_IRQ_MASK, 16'h0080);
+    expect_irq(1'b1, 3000.0, "IRQ_MASK over the link-up flag");
   endtask
 
   // CREDITS HELD OVER RESETS
@@ -2472,6 +2502,606 @@
     shift_clock_on = 1'b0;
   endtask
 
+  // CLOCK GRID
+  // The link-up run puts credit edges and packets on chosen clk_core cycles. Both clocks run free there, so their
+  // edges lie on grids that two edges of each clock measure.
+  longint core_cycle      = 0;   // rising edges of clk_core so far
+  longint core_rise_ps    = 0;
+  longint pix_fall_ps     = 0;
+  longint core_period_ps  = 0;
+  longint pix_period_ps   = 0;
+  longint packet_phase_ps = 0;   // first pixel of a placed packet, after a clk_core rising edge
+
+  localparam longint PHASE_WINDOW_PS = 50;
+
+  // The simulator drops the fraction of $realtime inside a product, so it is read into a variable first.
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always @(posedge clk_core) begin
+    core_cycle++;
+    core_rise_ps = now_ps();
+  end
+
+  always @(negedge clk_pix) begin
+    pix_fall_ps = now_ps();
+  end
+
+  // irq as the register drives it in each cycle
+  longint irq_rises[$];
+  longint irq_falls[$];
+  logic   irq_level = 1'b0;
+
+  always @(negedge clk_core) begin
+    if (rst_n && (irq === 1'b0 || irq === 1'b1) && irq !== irq_level) begin
+      if (irq) begin
+        irq_rises.push_back(core_cycle);
+      end else begin
+        irq_falls.push_back(core_cycle);
+      end
+      irq_level = irq;
+    end
+  end
+
+  function automatic longint first_from(ref longint cycles[$], input longint earliest);
+    foreach (cycles[i]) begin
+      if (cycles[i] >= earliest) begin
+        return cycles[i];
+      end
+    end
+    return -1;
+  endfunction
+
+  // Valid for a time after the latest clk_core rising edge.
+  function automatic longint cycle_at(longint time_ps);
+    return core_cycle + (time_ps - core_rise_ps) / core_period_ps;
+  endfunction
+
+  function automatic longint phase_of(longint time_ps);
+    longint phase;
+    phase = (time_ps - core_rise_ps) % core_period_ps;
+    return (phase < 0) ? phase + core_period_ps : phase;
+  endfunction
+
+  // Smallest distance of a packet's clk_pix rising edges, from vsync to the blanking after it, to a clk_core rising
+  // edge, for a first pixel at the given phase.
+  function automatic longint packet_margin(longint phase);
+    longint margin;
+    longint edge_phase;
+    margin = core_period_ps;
+    for (int k = -4; k < 10; k++) begin
+      edge_phase = (phase + pix_period_ps / 2 + k * pix_period_ps) % core_period_ps;
+      if (edge_phase < 0) begin
+        edge_phase += core_period_ps;
+      end
+      if (edge_phase < margin) begin
+        margin = edge_phase;
+      end
+      if (core_period_ps - edge_phase < margin) begin
+        margin = core_period_ps - edge_phase;
+      end
+    end
+    return margin;
+  endfunction
+
+  task automatic measure_grid();
+    longint first;
+    longint best;
+    @(posedge clk_core);
+    first = now_ps();
+    @(posedge clk_core);
+    core_period_ps = now_ps() - first;
+    @(negedge clk_pix);
+    first = now_ps();
+    @(negedge clk_pix);
+    pix_period_ps = now_ps() - first;
+    best = -1;
+    for (longint phase = 0; phase < core_period_ps; phase += 10) begin
+      if (packet_margin(phase) > best) begin
+        best            = packet_margin(phase);
+        packet_phase_ps = phase;
+      end
+    end
+    note($sformatf("clock grid: clk_core %0d ps, clk_pix %0d ps, packets at phase %0d ps with %0d ps to spare",
+                   core_period_ps, pix_period_ps, packet_phase_ps, best));
+    if (best <= PHASE_WINDOW_PS) begin
+      fail("no packet phase keeps its clk_pix edges clear of clk_core");
+    end
+  endtask
+
+  // Every packet whose first pixel falls on such an edge reaches the core the same number of cycles later.
+  function automatic longint packet_edge(longint earliest_ps);
+    longint edge_ps;
+    longint offset;
+    edge_ps = pix_fall_ps;
+    forever begin
+      offset = phase_of(edge_ps) - packet_phase_ps;
+      if (offset > core_period_ps / 2) begin
+        offset -= core_period_ps;
+      end else if (offset < -core_period_ps / 2) begin
+        offset += core_period_ps;
+      end
+      if (edge_ps >= earliest_ps && offset <= PHASE_WINDOW_PS && offset >= -PHASE_WINDOW_PS) begin
+        return edge_ps;
+      end
+      edge_ps += pix_period_ps;
+    end
+  endfunction
+
+  // Returns at the clk_core falling edge inside the given cycle.
+  task automatic wait_cycle(longint cycle);
+    if (cycle <= core_cycle) begin
+      fail($sformatf("cycle %0d is already past", cycle));
+      return;
+    end
+    while (core_cycle < cycle) begin
+      @(negedge clk_core);
+    end
+  endtask
+
+  task automatic send_packet_on(logic [23:0] writes[$], longint edge_ps, string why);
+    logic [23:0] words[$];
+    longint      lead_ps;
+    build_packet(words, writes, GOOD);
+    lead_ps = edge_ps - 3 * pix_period_ps - pix_period_ps / 2 - now_ps();
+    if (lead_ps < 0) begin
+      fail($sformatf("packet for %s is due %0d ps ago", why, -lead_ps));
+      lead_ps = 0;
+    end
+    #(lead_ps / 1000.0);
+    source.vsync(1'b1);
+    source.blank(2);
+    if (now_ps() != edge_ps - pix_period_ps) begin
+      fail($sformatf("packet for %s missed its clk_pix edge by %0d ps", why, now_ps() + pix_period_ps - edge_ps));
+    end
+    source.config_run(words);
+    apply_packet(writes, GOOD);
+    source.blank(2);
+    source.vsync(1'b0);
+  endtask
+
+  // LINK-UP FLAG
+  localparam logic [7:0] UP_FLAG     = 8'h80;
+  localparam logic [7:0] DOWN_FLAG   = 8'h10;
+  localparam logic [7:0] CREDIT_FLAG = 8'h20;
+
+  // The credit input's synchronizer, the quiet count and the flag's three registers put irq this many cycles past
+  // 1024 x TIMEOUT after the input falls.
+  localparam int QUIET_EXTRA_MIN = 4;
+  localparam int QUIET_EXTRA_MAX = 12;
+
+  // Sweep offsets in cycles, between irq following an IRQ_MASK write and irq following bit 7
+  localparam int CLEAR_FIRST = -6;
+  localparam int CLEAR_STEPS = 10;
+  localparam int TAKE_FIRST  = -7;
+  localparam int TAKE_STEPS  = 10;
+
+  longint quiet_cycles       = 0;   // credit input falling to irq rising for bit 7, at TIMEOUT 1
+  longint mask_cycles        = 0;   // a placed one-write packet's first pixel to irq following its IRQ_MASK write
+  longint credit_cycles      = 0;   // a credit edge at the pin to irq rising for a credit error
+  int     downs_since_reset  = 0;
+  int     credit_errors_sent = 0;
+
+  // RESTART with the link's credit input held high, so that its quiet period lasts until the input falls.
+  task automatic restart_held(int link, bit was_up);
+    if (was_up) begin
+      link_down_event(link);
+      downs_since_reset++;
+    end
+    mark_links();
+    write_register(REG_RESTART, 16'(1 << link));
+    #300.0;
+    rx_drive(link, 1'b1);
+    #1500.0;
+    link_known_down(link);
+  endtask
+
+  task automatic clear_flags(logic [7:0] flags, logic [7:0] mask);
+    write_register(REG_IRQ_CLEAR, 16'(flags));
+    write_register(REG_IRQ_MASK, 16'(mask));
+    expect_irq(1'b0, 2000.0, "IRQ_CLEAR");
+  endtask
+
+  task automatic read_flags(logic [7:0] flags, output bit set);
+    write_register(REG_IRQ_MASK, 16'(flags));
+    #300.0;
+    set = (irq === 1'b1);
+  endtask
+
+  // Ends a held quiet period and returns the cycles from the credit input's fall to irq.
+  task automatic timed_bring_up(int link, int timeout, output longint cycles);
+    longint fall;
+    longint rise;
+    fall = core_cycle + 8;
+    irq_rises.delete();
+    wait_cycle(fall);
+    rx_drive(link, 1'b0);
+    wait_cycle(fall + 1024 * timeout + 100);
+    rise   = first_from(irq_rises, fall);
+    cycles = (rise < 0) ? -1 : rise - fall;
+    if (rise < 0) begin
+      fail($sformatf("irq never rose for bit 7 after link %0d's quiet period at TIMEOUT %0d", link, timeout));
+    end
+    wait_up(4'(1 << link), 20000.0, "a held quiet period");
+  endtask
+
+  task automatic timed_mask(output longint cycles);
+    logic [23:0] writes[$];
+    longint edge_ps;
+    longint packet_cycle;
+    longint rise;
+    edge_ps      = packet_edge(now_ps() + 5 * pix_period_ps);
+    packet_cycle = cycle_at(edge_ps);
+    irq_rises.delete();
+    writes = '{write_word(REG_IRQ_MASK, 16'(UP_FLAG))};
+    send_packet_on(writes, edge_ps, "IRQ_MASK");
+    #1000.0;
+    rise   = first_from(irq_rises, packet_cycle);
+    cycles = (rise < 0) ? -1 : rise - packet_cycle;
+    if (rise < 0) begin
+      fail("irq never rose after IRQ_MASK over bit 7");
+    end
+  endtask
+
+  // Places a quiet period's end so that irq would follow bit 7 the given number of cycles before it would follow an
+  // IRQ_MASK write in a packet on the returned edge.
+  task automatic place_bring_up(int offset, output longint edge_ps, output longint fall, output longint rise);
+    longint packet_cycle;
+    edge_ps      = packet_edge(now_ps() + (quiet_cycles + 40) * core_period_ps);
+    packet_cycle = cycle_at(edge_ps);
+    fall         = packet_cycle + mask_cycles - quiet_cycles - offset;
+    rise         = fall + quiet_cycles;
+  endtask
+
+  // IRQ_CLEAR of bit 7 around a bring-up; returns the cycles irq stayed high, or -1 if it did not fall.
+  task automatic clear_step(int link, int offset, output longint width);
+    logic [23:0] writes[$];
+    longint edge_ps;
+    longint fall;
+    longint rise;
+    longint seen;
+    longint dropped;
+    clear_flags(UP_FLAG, UP_FLAG);
+    restart_held(link, 1'b1);
+    place_bring_up(offset, edge_ps, fall, rise);
+    irq_rises.delete();
+    irq_falls.delete();
+    wait_cycle(fall);
+    rx_drive(link, 1'b0);
+    writes = '{write_word(REG_IRQ_CLEAR, 16'(UP_FLAG))};
+    send_packet_on(writes, edge_ps, "IRQ_CLEAR at a bring-up");
+    wait_cycle(rise + 40);
+    seen    = first_from(irq_rises, fall);
+    dropped = first_from(irq_falls, rise);
+    width   = (dropped < 0) ? -1 : dropped - rise;
+    if (seen != rise) begin
+      fail($sformatf("IRQ_CLEAR at offset %0d: irq rose for bit 7 in cycle %0d, expected %0d", offset, seen, rise));
+    end
+    note($sformatf("IRQ_CLEAR at offset %0d: irq %s", offset,
+                   (width < 0) ? "stayed high" : $sformatf("high for %0d cycles", width)));
+    wait_up(4'(1 << link), 20000.0, "IRQ_CLEAR at a bring-up");
+  endtask
+
+  // Lane reset of a link around the end of its quiet period; returns the cycles by which bit 4 followed bit 7 on
+  // irq, or -1 if the link never came up.
+  task automatic take_step(int link, int offset, bit was_up, output longint lag);
+    logic [23:0] writes[$];
+    longint edge_ps;
+    longint fall;
+    longint rise;
+    longint seen;
+    bit     up;
+    restart_held(link, was_up);
+    clear_flags(UP_FLAG | DOWN_FLAG, DOWN_FLAG);
+    up_flag_unsure[link] = 1'b1;
+    place_bring_up(offset, edge_ps, fall, rise);
+    irq_rises.delete();
+    wait_cycle(fall);
+    rx_drive(link, 1'b0);
+    link_down_event(link);
+    writes = '{write_word(REG_RESET, 16'(1 << (2 + link)))};
+    send_packet_on(writes, edge_ps, "a lane reset at a bring-up");
+    wait_cycle(rise + 40);
+    seen = first_from(irq_rises, fall);
+    lag  = (seen < 0) ? -1 : seen - rise;
+    #2000.0;
+    link_known_down(link);
+    up_flag_unsure[link] = 1'b0;
+    read_flags(UP_FLAG, up);
+    if (up != (seen >= 0)) begin
+      fail($sformatf("lane reset at offset %0d: FLAGS bit 7 %s, but bit 4 %s", offset, up ? "set" : "clear",
+                     (seen >= 0) ? "set" : "clear"));
+    end
+    downs_since_reset += (seen >= 0);
+    note($sformatf("lane reset at offset %0d: %s", offset,
+                   (seen < 0) ? "link never came up" : $sformatf("bit 4 %0d cycles after bit 7", lag)));
+  endtask
+
+  // RESTART of a link in the cycle its quiet period ends, with or without a credit edge on each other link taken
+  // in the cycle before; returns whether the link came up.
+  task automatic restart_step(int link, int offset, bit edges, output bit came_up);
+    logic [23:0] writes[$];
+    longint edge_ps;
+    longint fall;
+    longint rise;
+    longint seen;
+    longint pin_cycle;
+    bit     down;
+    bit     up;
+    restart_held(link, 1'b1);
+    clear_flags(UP_FLAG | CREDIT_FLAG | DOWN_FLAG, UP_FLAG | DOWN_FLAG);
+    up_flag_unsure[link] = 1'b1;
+    place_bring_up(offset, edge_ps, fall, rise);
+
+    // the quiet period ends three cycles ahead of irq
+    pin_cycle = rise - 3 - 1 - (credit_cycles - 3);
+    irq_rises.delete();
+    wait_cycle(fall);
+    rx_drive(link, 1'b0);
+    link_down_event(link);
+    writes = '{write_word(REG_RESTART, 16'(1 << link))};
+    fork
+      send_packet_on(writes, edge_ps, "a RESTART at a bring-up");
+      if (edges) begin
+        wait_cycle(pin_cycle);
+        for (int other = 0; other < LINK_COUNT; other++) begin
+          if (other != link) begin
+            rx_drive(other, 1'b1);
+            credit_errors_sent++;
+          end
+        end
+        #30.0;
+        for (int other = 0; other < LINK_COUNT; other++) begin
+          if (other != link) begin
+            rx_drive(other, 1'b0);
+          end
+        end
+      end
+    join
+    wait_cycle(rise + 40);
+    seen    = first_from(irq_rises, fall);
+    came_up = (seen >= 0);
+    if (came_up && seen != rise) begin
+      fail($sformatf("RESTART at a bring-up: irq rose in cycle %0d, bit 7 expected in %0d", seen, rise));
+    end
+    #2000.0;
+    link_known_down(link);
+    up_flag_unsure[link] = 1'b0;
+    mark_links();
+    read_flags(DOWN_FLAG, down);
+    if (down != came_up) begin
+      fail($sformatf("RESTART at a bring-up%s: FLAGS bit 7 %s, but bit 4 %s", edges ? " behind credit edges" : "",
+                     came_up ? "set" : "clear", down ? "set" : "clear"));
+    end
+    downs_since_reset += came_up;
+    note($sformatf("RESTART at a bring-up%s: link %s", edges ? " behind credit edges" : "",
+                   came_up ? "came up and went down again" : "never came up"));
+
+    // the bring-up after the RESTART's own quiet period
+    clear_flags(UP_FLAG | DOWN_FLAG, UP_FLAG);
+    wait_up(4'(1 << link), 30000.0, "a RESTART at a bring-up");
+    read_flags(UP_FLAG, up);
+    if (!up) begin
+      fail("no FLAGS bit 7 after the quiet period of a RESTART at a bring-up");
+    end
+  endtask
+
+  task automatic test_link_up();
+    logic [23:0] writes[$];
+    logic [23:0] words[$];
+    realtime     reset_at;
+    realtime     rise_after;
+    realtime     set_at;
+    longint      cycles;
+    longint      widths[CLEAR_STEPS];
+    longint      lags[TAKE_STEPS];
+    int          last;
+    bit          ok;
+    bit          came_up;
+
+    watchdog_ns = 1500000.0;
+    up_flag_checked_all = 1'b1;
+
+    // Chip reset with the mask at 0: container 0's snapshot comes before the first bring-up, container 1's after it.
+    irq_must_stay_low = 1'b1;
+    mark_links();
+    chip_reset();
+    source.blank(1);
+    configure(16'd4, 8'h91);
+    source.anc_mandatory = 1'b1;
+    source.line(64, 3);
+    wait_up(4'hF, 200000.0, "chip reset");
+    model_up_mask = 4'hF;
+    frame_start();
+    source.line(64, 3);
+    drain(100000.0);
+    irq_must_stay_low = 1'b0;
+    write_register(REG_IRQ_MASK, 16'(UP_FLAG));
+    expect_irq(1'b1, 2000.0, "IRQ_MASK over the flag of the first bring-up");
+
+    // Datapath reset: FLAGS clear, the mask stays, and the quiet links come up one timeout later. The IRQ_CLEAR behind
+    // the reset meets FLAGS in reset.
+    wait_credited(50000.0);
+    mark_links();
+    source.vsync(1'b1);
+    source.blank(2);
+    writes = '{write_word(REG_RESET, 16'h0002), write_word(REG_IRQ_CLEAR, 16'(UP_FLAG))};
+    build_packet(words, writes, GOOD);
+    source.config_run(words);
+    datapath_reset_model();
+    reset_at = $realtime;
+    source.blank(2);
+    source.vsync(1'b0);
+    expect_irq(1'b0, 2000.0, "a datapath reset");
+    while (irq !== 1'b1 && $realtime - reset_at < 6.0 * 1024.0 * core_period) begin
+      #20.0;
+    end
+    rise_after = $realtime - reset_at;
+    if (irq !== 1'b1) begin
+      fail($sformatf("irq did not rise within %0.1f us of a datapath reset with IRQ_MASK bit 7", rise_after / 1000.0));
+    end else if (rise_after < 4.0 * 1024.0 * core_period ||
+                 rise_after > (4.0 * 1024.0 + 64.0 + 100.0) * core_period + 1000.0) begin
+      fail($sformatf("irq rose %0.1f us after a datapath reset at TIMEOUT 4", rise_after / 1000.0));
+    end else begin
+      note($sformatf("irq rose %0.1f us after the datapath reset", rise_after / 1000.0));
+    end
+    wait_up(4'hF, 100000.0, "datapath reset");
+    model_up_mask      = 4'hF;
+    downs_since_reset  = 0;
+    credit_errors_sent = 0;
+
+    // Quiet period to bit 7 at TIMEOUT 1 and 2, on links 1 and 3
+    write_register(REG_TIMEOUT, 16'd1);
+    measure_grid();
+    link_down_event(1);
+    downs_since_reset++;
+    write_register(REG_RESET, 16'h0008);
+    #1000.0;
+    link_known_down(1);
+    clear_flags(UP_FLAG, UP_FLAG);
+    restart_held(1, 1'b0);
+    timed_bring_up(1, 1, quiet_cycles);
+    note($sformatf("bit 7 on irq %0d cycles after the credit input fell, at TIMEOUT 1", quiet_cycles));
+    if (quiet_cycles < 1024 + QUIET_EXTRA_MIN || quiet_cycles > 1024 + QUIET_EXTRA_MAX) begin
+      fail($sformatf("irq rose %0d cycles after the quiet period's credit input fell at TIMEOUT 1, %0d to %0d expected",
+                     quiet_cycles, 1024 + QUIET_EXTRA_MIN, 1024 + QUIET_EXTRA_MAX));
+    end
+    write_register(REG_TIMEOUT, 16'd2);
+    clear_flags(UP_FLAG, UP_FLAG);
+    restart_held(1, 1'b1);
+    timed_bring_up(1, 2, cycles);
+    if (cycles != quiet_cycles + 1024) begin
+      fail($sformatf("irq rose %0d cycles after the credit input fell at TIMEOUT 2, %0d expected", cycles,
+                     quiet_cycles + 1024));
+    end
+    write_register(REG_TIMEOUT, 16'd1);
+    clear_flags(UP_FLAG, UP_FLAG);
+    restart_held(3, 1'b1);
+    timed_bring_up(3, 1, cycles);
+    if (cycles != quiet_cycles) begin
+      fail($sformatf("link 3: irq rose %0d cycles after the credit input fell, link 1's took %0d", cycles, quiet_cycles));
+    end
+
+    if (quiet_cycles < 0) begin
+      return;
+    end
+
+    // IRQ_MASK from placed packets, with bit 7 set
+    write_register(REG_IRQ_MASK, 16'h0000);
+    expect_irq(1'b0, 2000.0, "IRQ_MASK 0");
+    timed_mask(mask_cycles);
+    write_register(REG_IRQ_MASK, 16'h0000);
+    expect_irq(1'b0, 2000.0, "IRQ_MASK 0");
+    timed_mask(cycles);
+    if (cycles != mask_cycles) begin
+      fail($sformatf("placed packets moved irq %0d and %0d cycles after their first pixel", mask_cycles, cycles));
+    end
+    note($sformatf("IRQ_MASK on irq %0d cycles after the first pixel", mask_cycles));
+    if (mask_cycles < 0) begin
+      return;
+    end
+
+    // IRQ_CLEAR of bit 7, one cycle later at each step. Up to the event cycle the bit stays set, and n cycles after
+    // it irq stays high for exactly n cycles.
+    for (int step = 0; step < CLEAR_STEPS; step++) begin
+      clear_step(2, CLEAR_FIRST + step, widths[step]);
+    end
+    last = -1;
+    for (int step = 0; step < CLEAR_STEPS; step++) begin
+      if (widths[step] < 0) begin
+        last = step;
+      end
+    end
+    ok = (last >= 0 && last < CLEAR_STEPS - 1);
+    for (int step = 0; step < CLEAR_STEPS; step++) begin
+      ok &= (step <= last) ? (widths[step] < 0) : (widths[step] == step - last);
+    end
+    if (!ok) begin
+      fail("IRQ_CLEAR of bit 7 around its bring-up: irq high for a number of cycles that does not step by one from the event cycle");
+    end
+
+    // Lane reset at the end of a quiet period, one cycle later at each step. Taken in the cycle the quiet period
+    // ends or before, the link never comes up and sets neither bit. Taken n cycles later, bit 4 follows bit 7 by n.
+    for (int step = 0; step < TAKE_STEPS; step++) begin
+      take_step(3, TAKE_FIRST + step, step == 0, lags[step]);
+    end
+    last = -1;
+    for (int step = 0; step < TAKE_STEPS; step++) begin
+      if (lags[step] < 0) begin
+        last = step;
+      end
+    end
+    ok = (last >= 0 && last < TAKE_STEPS - 1);
+    for (int step = 0; step < TAKE_STEPS; step++) begin
+      ok &= (step <= last) ? (lags[step] < 0) : (lags[step] == step - last);
+    end
+    if (!ok) begin
+      fail("lane resets around a bring-up: bit 4 does not follow bit 7 by one more cycle at each step after the quiet period's end");
+    end
+    mark_links();
+    write_register(REG_RESTART, 16'h0008);
+    wait_up(4'b1000, 30000.0, "RESTART after the lane resets");
+
+    // Credit edges hold a RESTART
+    clear_flags(CREDIT_FLAG, CREDIT_FLAG);
+    cycles = core_cycle + 8;
+    irq_rises.delete();
+    wait_cycle(cycles);
+    rx_drive(0, 1'b1);
+    credit_errors_sent++;
+    #30.0;
+    rx_drive(0, 1'b0);
+    #1000.0;
+    credit_cycles = first_from(irq_rises, cycles) - cycles;
+    note($sformatf("a credit error on irq %0d cycles after its credit edge", credit_cycles));
+    if (credit_cycles < 4 || credit_cycles > 12) begin
+      fail($sformatf("a credit edge with nothing owed moved irq %0d cycles later", credit_cycles));
+    end
+    if (last >= 0) begin
+      restart_step(3, TAKE_FIRST + last, 1'b0, came_up);
+      if (came_up) begin
+        fail("a RESTART in the cycle a quiet period ends let the link come up");
+      end
+      restart_step(3, TAKE_FIRST + last, 1'b1, came_up);
+      if (!came_up) begin
+        fail("a RESTART held behind credit edges did not let the link come up at the end of its quiet period");
+      end
+    end
+
+    // Snapshots before, around and after a bring-up at TIMEOUT 4
+    wait_credited(50000.0);
+    write_register(REG_TIMEOUT, 16'd4);
+    clear_flags(UP_FLAG, 8'h00);
+    restart_held(2, 1'b1);
+    cycles = core_cycle + 8;
+    wait_cycle(cycles);
+    rx_drive(2, 1'b0);
+    set_at = $realtime + (quiet_cycles + 3 * 1024 - 1) * core_period;
+    up_flag_set(set_at - 2.0 * core_period, set_at + core_period, 1'b1);
+    frame_start();
+    source.line(64, 3);
+    #(set_at - 2000.0 - $realtime);
+    frame_start();
+    #(set_at - 150.0 - $realtime);
+    source.line(64, 3);
+    #(5000.0);
+    frame_start();
+    source.line(64, 3);
+    wait_up(4'b0100, 50000.0, "a held quiet period at TIMEOUT 4");
+    drain(100000.0);
+
+    final_snapshot();
+    if (last_anc_words[2][15:0] != 16'(downs_since_reset)) begin
+      fail($sformatf("status counts %0d link-down events, %0d expected", last_anc_words[2][15:0], downs_since_reset));
+    end
+    if (last_anc_words[2][31:16] != 16'(credit_errors_sent)) begin
+      fail($sformatf("status counts %0d credit errors, %0d expected", last_anc_words[2][31:16], credit_errors_sent));
+    end
+  endtask
+
   // RUN SELECTION
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2495,6 +3125,7 @@
       "credit_hold":   test_credit_hold();
       "scenarios":     test_scenarios();
       "shift":         test_shift();
+      "link_up":       test_link_up();
       default:         fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
--- a/tb/vtx_link_receiver.sv
+++ b/tb/vtx_link_receiver.sv
@@ -18,6 +18,7 @@
   bit      withhold          = 1'b0;
   bit      keep_over_lr      = 1'b0;   // ignore LR and keep owed credits, as an older receiver would
   bit      exact             = 1'b0;   // pulse each credit at its due time rather than at the next poll
+  bit      level_driven      = 1'b0;
   realtime owed_due[$];
   bit      owed_stale[$];              // owed for a frame sent before the last reset or LR
   int      outstanding       = 0;
@@ -79,6 +80,12 @@
     owed_stale.push_front(1'b1);
   endfunction
 
+  // A level the testbench drives itself, which stops the credit pulses while it stands.
+  function automatic void drive_level(bit level);
+    level_driven = level;
+    credit       = level;
+  endfunction
+
   function automatic int owed();
     return owed_due.size();
   endfunction
@@ -125,7 +132,7 @@
         step = (owed_due[0] - $realtime < 0.001) ? 0.001 : owed_due[0] - $realtime;
       end
       #(step);
-      if (!withhold && owed_due.size() > 0 && owed_due[0] <= $realtime) begin
+      if (!withhold && !level_driven && owed_due.size() > 0 && owed_due[0] <= $realtime) begin
         if (!owed_stale[0]) begin
           outstanding--;
           rx_outstanding[LINK] = outstanding;
@@ -172,6 +179,11 @@
       if ($realtime - rx_lr_start[LINK] > 2000.0) begin
         rx_up_count[LINK]++;
         rx_up_at[LINK] = $realtime;
+        if (up_flag_unsure[LINK]) begin
+          up_flag_set($realtime - UP_EARLY_NS, $realtime + UP_LATE_NS, 1'b0);
+        end else begin
+          up_flag_set($realtime - UP_EARLY_NS, $realtime, 1'b1);
+        end
         link_seen_up(LINK);
         link_came_up(LINK);
         if (verbose) begin
--- a/tb/vtx_tb_pkg.sv
+++ b/tb/vtx_tb_pkg.sv
@@ -106,6 +106,7 @@
     int          last_count;         // reissue count of the latest copy, -1 before the first
     realtime     last_count_sof;
     int          expected_count;     // exact count of the next copy, -1 when not known
+    bit          up_flag_checked;    // the snapshot's FLAGS bit 7 is judged by range
   endclass
 
   line_entry entries[$];
@@ -145,6 +146,7 @@
     entry.last_count        = -1;
     entry.last_count_sof    = 0.0;
     entry.expected_count    = -1;
+    entry.up_flag_checked   = 1'b0;
     for (int frame = 0; frame < 2; frame++) begin
       entry.copies[frame]       = 0;
       entry.copy_time[frame]    = 0.0;
@@ -366,6 +368,68 @@
   logic [7:0]  model_flags = 8'd0;
   logic [3:0]  model_up_mask = 4'd0;
 
+  // FLAGS BIT 7
+  // Each bring-up sets bit 7 at a time known to a window, and a reset or IRQ_CLEAR clears it within another. A
+  // snapshot must show the bit when a sure bring-up lies before it with no clear that could follow, and may show it
+  // only when some bring-up lies before it with no clear that surely follows.
+  localparam realtime SNAPSHOT_LATE_NS = 1000.0;   // line 0's first word reaches the writer within this of its start
+  localparam realtime UP_LATE_NS       = 200.0;    // a bring-up the receiver may have seen ahead of it
+
+  realtime up_flag_from[$];
+  realtime up_flag_until[$];
+  bit      up_flag_sure[$];
+  realtime up_clear_from[$];
+  realtime up_clear_until[$];
+  bit      up_flag_unsure[LINK_COUNT] = '{default: 0};   // a lane reset of a quiet link also ends its LR
+  bit      up_flag_checked_all = 1'b0;
+  int      up_flag_snapshots = 0;
+  int      up_flag_exact = 0;
+
+  function automatic void up_flag_set(realtime first, realtime last, bit sure);
+    up_flag_from.push_back(first);
+    up_flag_until.push_back(last);
+    up_flag_sure.push_back(sure);
+  endfunction
+
+  function automatic void up_flag_clear(realtime first, realtime last);
+    up_clear_from.push_back(first);
+    up_clear_until.push_back(last);
+  endfunction
+
+  function automatic void up_flag_range(realtime first, realtime last, output bit least, output bit most);
+    least = 1'b0;
+    most  = 1'b0;
+    foreach (up_flag_from[i]) begin
+      bit cleared_maybe;
+      bit cleared_surely;
+      cleared_maybe  = 1'b0;
+      cleared_surely = 1'b0;
+      foreach (up_clear_from[j]) begin
+        cleared_maybe  |= (up_clear_until[j] >= up_flag_from[i] && up_clear_from[j] <= last);
+        cleared_surely |= (up_clear_from[j] > up_flag_until[i] && up_clear_until[j] < first);
+      end
+      most  |= (up_flag_from[i] <= last && !cleared_surely);
+      least |= (up_flag_sure[i] && up_flag_until[i] < first && !cleared_maybe);
+    end
+  endfunction
+
+  function automatic void check_up_flag(string name, line_entry entry);
+    bit least;
+    bit most;
+    bit seen;
+    up_flag_range(entry.started_at, entry.started_at + SNAPSHOT_LATE_NS, least, most);
+    seen = entry.anc_seen[3][7];
+    up_flag_snapshots++;
+    up_flag_exact += (least == most);
+    if (seen < least) begin
+      fail($sformatf("%s: FLAGS %02h lacks bit 7, but a link came up since the last clear", name, entry.anc_seen[3][7:0]));
+    end
+    if (seen > most) begin
+      fail($sformatf("%s: FLAGS %02h has bit 7, but no link came up since the last clear", name,
+                     entry.anc_seen[3][7:0]));
+    end
+  endfunction
+
   // FRAMES SENT
   // Frames that ended on the links since the last chip or datapath reset, which bound the frames-sent count.
   realtime count_since = 0.0;
@@ -420,6 +484,7 @@
       entry.anc_mask[word]     = 64'd0;
     end
     entry.anc_mask[3] = 64'hFFFF_FF00_0000_F000;   // zero fields of word 3
+    entry.up_flag_checked = anc_model_valid || up_flag_checked_all;
     if (anc_model_valid) begin
       entry.anc_expected[0] = {model_long[15:0], model_short[15:0], model_lines_dropped[15:0], model_lines_written[15:0]};
       entry.anc_expected[1] = {model_reissued[15:0], model_bad_config[15:0], model_good_config[15:0], model_overflow[15:0]};
@@ -428,7 +493,7 @@
       entry.anc_mask[0]     = 64'hFFFF_FFFF_FFFF_FFFF;
       entry.anc_mask[1]     = 64'hFFFF_FFFF_FFFF_FFFF;
       entry.anc_mask[2]     = 64'h0000_0000_FFFF_FFFF;
-      entry.anc_mask[3]     = 64'hFFFF_FF00_0000_FFFF;
+      entry.anc_mask[3]     = 64'hFFFF_FF00_0000_FF7F;
     end else if (anc_check_credit_errors) begin
       entry.anc_expected[2] = {32'd0, model_credit_errors[15:0], 16'd0};
       entry.anc_mask[2]     = 64'h0000_0000_FFFF_0000;
@@ -816,6 +881,9 @@
       if (entry.written_at > count_since) begin
         check_frames_sent(name, entry.anc_seen[2][47:32], entry.written_at);
       end
+      if (entry.up_flag_checked) begin
+        check_up_flag(name, entry);
+      end
       last_anc_container = container;
       last_anc_seq       = entry.seq;
       if (!value_in_force(timeout_times, timeout_values, entry.written_at - 1000.0, int'(entry.anc_seen[3][31:16]))) begin
