diff --git a/tb/vtx_chip_tb.sv b/tb/vtx_chip_tb.sv
index 6d78782..10636c1 100644
--- a/tb/vtx_chip_tb.sv
+++ b/tb/vtx_chip_tb.sv
@@ -231,6 +231,10 @@ module vtx_chip_tb;
       $display("link %0d: %0d good frames, %0d SOF, %0d aborted, %0d LR runs", link, frames_seen[link],
                rx_sof_count[link], rx_abort_count[link], rx_lr_count[link]);
     end
+    $display("header byte 11: %0d frames, %0d of them ended by EOFa, %0d mask bits of other links known", byte11_frames,
+             aborted_headers, mask_bits_known);
+    $display("reissue counts: %0d first copies, %0d exact; %0d later copies, %0d exact", first_copies, first_exact,
+             later_copies, later_exact);
     $display("run %s ended at %0.1f us", test_name, $realtime / 1000.0);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -526,6 +530,9 @@ module vtx_chip_tb;
     pixel_resets++;
     lose_all();
     all_links_down_event();
+    for (int link = 0; link < LINK_COUNT; link++) begin
+      link_known_down(link);
+    end
     source.restart_numbering();
     clear_model();
     model_up_mask  = 4'd0;
@@ -550,9 +557,13 @@ module vtx_chip_tb;
   endtask
 
   // Datapath reset from a packet: every line not yet delivered is lost and the counters restart.
+  // The reset is noted within a few pixel clocks of its pulse, so every link is in reset or quiet a microsecond later.
   function automatic void datapath_reset_model();
     lose_all();
     all_links_down_event();
+    for (int link = 0; link < LINK_COUNT; link++) begin
+      close_down(link, $realtime + 1000.0);
+    end
     source.restart_numbering();
     clear_model();
     model_up_mask = 4'd0;
@@ -960,6 +971,8 @@ module vtx_chip_tb;
     send_packet(writes);
     link_down_event(2);
     link_down_event(3);
+    link_known_down(2);
+    link_known_down(3);
     wait_up(4'b0011, 200000.0, "chip reset");
     model_up_mask = 4'b0011;
 
@@ -985,22 +998,28 @@ module vtx_chip_tb;
     int          file;
     int          base;
     bit          reference_ok;
+    string       frames_file;
 
     watchdog_ns = 600000.0;
     reference_ok = 1'b0;
     for (int i = 0; i < 25088; i++) begin
       reference_bytes[i] = 9'h100;
     end
-    file = $fopen("tests/cases/crosscheck_frames.hex", "r");
+    // The late change's frames are the patched model's, which lie in the patched copy of the
+    // sources: +frames names that file.
+    if (!$value$plusargs("frames=%s", frames_file)) begin
+      frames_file = "tests/cases/crosscheck_frames.hex";
+    end
+    file = $fopen(frames_file, "r");
     if (file == 0) begin
-      fail("tests/cases/crosscheck_frames.hex is missing, so the frames cannot be compared with the model");
+      fail($sformatf("%s is missing, so the frames cannot be compared with the model", frames_file));
     end else begin
       $fclose(file);
-      $readmemh("tests/cases/crosscheck_frames.hex", reference_bytes);
+      $readmemh(frames_file, reference_bytes);
       reference_ok = 1'b1;
       for (int i = 0; i < 25088; i++) begin
         if (reference_bytes[i] > 9'h0FF) begin
-          fail($sformatf("tests/cases/crosscheck_frames.hex holds %0d bytes, 25088 expected", i));
+          fail($sformatf("%s holds %0d bytes, 25088 expected", frames_file, i));
           reference_ok = 1'b0;
           break;
         end
@@ -1369,6 +1388,7 @@ module vtx_chip_tb;
     send_packet(writes);
     reset_at = $realtime;
     wait_abort(1, aborts + 1, 2000.0, "the lane 1 reset");
+    link_known_down(1);
     container = field(1, 4, 4);
     line      = field(1, 8, 2);
     key       = make_key(1'b0, container, line);
@@ -1420,6 +1440,7 @@ module vtx_chip_tb;
     if (first_on_two == 0) begin
       fail("no line held on link 2 was sent again after its timeout");
     end
+    link_known_down(2);
     rx_release(2);
 
     // A credit with nothing outstanding is dropped and counted.
@@ -1468,6 +1489,7 @@ module vtx_chip_tb;
       fail($sformatf("ancillary frame of container %0d: %0d copies, the first on link %0d, expected two with the first on link %0d",
                      entry.container, entry.copies[0], entry.copy_link[0], held));
     end
+    link_known_down(held);
     mark_links();
     write_register(REG_RESTART, 16'(1 << held));
     rx_release(held);
@@ -1497,6 +1519,7 @@ module vtx_chip_tb;
       end
     end
     write_register(REG_TIMEOUT, 16'd4);
+    timeout_twice();
     fill_banks("the RESTARTs that met an abort");
     abort_ahead_of_descriptor();
 
@@ -1504,8 +1527,8 @@ module vtx_chip_tb;
     if (last_anc_words[2][31:16] != 16'd1) begin
       fail($sformatf("status counts %0d credit errors, 1 expected", last_anc_words[2][31:16]));
     end
-    if (last_anc_words[2][15:0] != 16'(7 + SWEEP_STEPS)) begin
-      fail($sformatf("status counts %0d link-down events, %0d expected", last_anc_words[2][15:0], 7 + SWEEP_STEPS));
+    if (last_anc_words[2][15:0] != 16'(9 + SWEEP_STEPS)) begin
+      fail($sformatf("status counts %0d link-down events, %0d expected", last_anc_words[2][15:0], 9 + SWEEP_STEPS));
     end
     if (last_anc_words[1][63:48] == 16'd0) begin
       fail("status counts no reissued line");
@@ -1522,6 +1545,63 @@ module vtx_chip_tb;
     expect_irq(1'b0, 3000.0, "IRQ_CLEAR of the credit-error flag");
   endtask
 
+  // TWO TIMEOUTS IN A ROW
+  // A line times out on its link and then on the link that takes it next, so its three copies carry the reissue
+  // counts 0, 1 and 2. With TIMEOUT 4 both frames of a copy end before the timeout from frame 0's issue.
+  task automatic timeout_twice();
+    int        counts[LINK_COUNT];
+    int        first;
+    int        second;
+    realtime   start;
+    line_entry entry;
+
+    wait_credited(50000.0);
+    counts = rx_video_count;
+    source.line(64, 3);
+    entry = last_line();
+    entry.expected_count = 0;
+    next_video_link(counts, 20000.0, "a line to time out twice", first);
+    rx_hold(first);
+    link_down_event(first);
+    start = $realtime;
+    while (entry.copies[0] < 1 && $realtime - start < 20000.0) begin
+      #100.0;
+    end
+    entry.expected_count = 1;
+
+    // The second copy is held as soon as its frame 0 is in, before that frame's credit.
+    while (entry.copies[0] < 2 && $realtime - start < 80000.0) begin
+      #100.0;
+    end
+    entry.expected_count = 2;
+    second = entry.last_link;
+    if (entry.copies[0] < 2 || second == first) begin
+      fail($sformatf("line (%0d, %0d) held on link %0d: %0d copies, the last on link %0d", entry.container, entry.line,
+                     first, entry.copies[0], second));
+      return;
+    end
+    rx_hold(second);
+    link_down_event(second);
+    link_known_down(first);
+
+    start = $realtime;
+    while (entry.copies[1] < 3 && $realtime - start < 80000.0) begin
+      #1000.0;
+    end
+    if (entry.copies[0] != 3 || entry.copies[1] != 3 || entry.last_link == first || entry.last_link == second) begin
+      fail($sformatf("line (%0d, %0d) held on links %0d and %0d: frames arrived %0d and %0d times, the last on link %0d",
+                     entry.container, entry.line, first, second, entry.copies[0], entry.copies[1], entry.last_link));
+    end
+    note($sformatf("line (%0d, %0d) timed out on links %0d and %0d and arrived on link %0d", entry.container, entry.line,
+                   first, second, entry.last_link));
+
+    mark_links();
+    write_register(REG_RESTART, 16'((1 << first) | (1 << second)));
+    rx_release(first);
+    rx_release(second);
+    wait_up(4'((1 << first) | (1 << second)), 200000.0, "RESTART after two timeouts");
+  endtask
+
   // PIXEL PATH, DATAPATH AND CHIP RESETS
   task automatic test_resets_core();
     logic [23:0] writes[$];
@@ -1611,7 +1691,9 @@ module vtx_chip_tb;
 
     // Datapath resets with TIMEOUT 1 and no credit on any link. Every quiet count starts as the scheduler leaves
     // the reset and runs one whole timeout, so all links must leave LR in the same ordered set. The resets land at
-    // different phases of the link clock.
+    // different phases of the link clock. Every credit is back before TIMEOUT falls to 1, since a link that still
+    // owes a frame would time out at once and send its line again.
+    wait_credited(50000.0);
     write_register(REG_TIMEOUT, 16'd1);
     for (int i = 0; i < 4; i++) begin
       wait_credited(50000.0);
@@ -1830,6 +1912,100 @@ module vtx_chip_tb;
     end
   endtask
 
+  // REISSUE COUNT TO ITS LIMIT
+  // Each RESTART of the link that carries the line puts the line back to ready. Most copies are cut in frame 0, so
+  // the whole frames show the count step by more than one, and the last two copies both carry 15. A TIMEOUT of 2
+  // keeps the quiet times short.
+  localparam int SATURATION_RESTARTS = 16;
+
+  task automatic restart_to_saturation();
+    logic [23:0] writes[$];
+    int          counts[LINK_COUNT];
+    int          link;
+    int          seen;
+    int          aborts;
+    bit          whole;
+    realtime     start;
+    realtime     restarted_at[LINK_COUNT];
+    bit          all_up;
+    line_entry   entry;
+
+    wait_credited(50000.0);
+    write_register(REG_TIMEOUT, 16'd2);
+    counts       = rx_video_count;
+    restarted_at = '{default: 0.0};
+    source.line(64, 3);
+    entry = last_line();
+    for (int copy = 0; copy <= SATURATION_RESTARTS; copy++) begin
+
+      // A restarted link starts no new copy until it has left LR again.
+      start = $realtime;
+      link  = -1;
+      while (link < 0 && $realtime - start < 100000.0) begin
+        #20.0;
+        for (int n = LINK_COUNT - 1; n >= 0; n--) begin
+          if (rx_up_at[n] < restarted_at[n]) begin
+            counts[n] = rx_video_count[n];
+          end else if (rx_video_count[n] > counts[n]) begin
+            link = n;
+          end
+        end
+      end
+      if (link < 0) begin
+        fail($sformatf("copy %0d of line (%0d, %0d) never started", copy + 1, entry.container, entry.line));
+        return;
+      end
+
+      // frame 0 whole on copies 0, 4, 8 and 12 and from 15 on
+      entry.expected_count = (copy < 15) ? copy : 15;
+      whole = (copy % 4 == 0 || copy >= 15);
+      if (whole) begin
+        seen = entry.copies[0];
+        while (entry.copies[0] == seen && $realtime - start < 100000.0) begin
+          #100.0;
+        end
+      end
+      if (copy == SATURATION_RESTARTS) begin
+        break;
+      end
+      counts = rx_video_count;
+      aborts = rx_abort_count[link];
+      link_down_event(link);
+      writes = '{write_word(REG_RESTART, 16'(1 << link))};
+      send_packet(writes);
+      restarted_at[link] = $realtime;
+
+      // the cut copy's header is checked before the next copy's count is set
+      if (!whole) begin
+        wait_abort(link, aborts + 1, 2000.0, "a RESTART in frame 0");
+      end
+    end
+
+    start = $realtime;
+    while (entry.copies[1] == 0 && $realtime - start < 50000.0) begin
+      #1000.0;
+    end
+    if (entry.copies[0] != 6 || entry.copies[1] != 1) begin
+      fail($sformatf("line (%0d, %0d) restarted %0d times: frames arrived %0d and %0d times, 6 and 1 expected",
+                     entry.container, entry.line, SATURATION_RESTARTS, entry.copies[0], entry.copies[1]));
+    end
+    note($sformatf("line (%0d, %0d) put back to ready by %0d RESTARTs arrived on link %0d", entry.container,
+                   entry.line, SATURATION_RESTARTS, entry.last_link));
+
+    all_up = 1'b0;
+    while (!all_up && $realtime - start < 200000.0) begin
+      #1000.0;
+      all_up = 1'b1;
+      for (int n = 0; n < LINK_COUNT; n++) begin
+        all_up &= (rx_up_at[n] > restarted_at[n]);
+      end
+    end
+    if (!all_up) begin
+      fail("links restarted for the reissue count did not all come up");
+    end
+    write_register(REG_TIMEOUT, 16'd4);
+  endtask
+
   // LANE RESETS
   task automatic test_resets_lanes();
     logic [23:0] writes[$];
@@ -1865,6 +2041,7 @@ module vtx_chip_tb;
       send_packet_at(writes, pulse_at - RESTART_PULSE_NS, $sformatf("the lane %0d reset", lane));
       reset_at = $realtime;
       wait_abort(lane, aborts + 1, 2000.0, $sformatf("the lane %0d reset", lane));
+      link_known_down(lane);
       note($sformatf("lane %0d reset: EOFa taken %0.1f ns after the pulse", lane, rx_last_abort[lane] - pulse_at));
       // The pulse itself can fall one pixel clock late.
       if (rx_last_abort[lane] - pulse_at > pix_period + EOFA_AFTER_PULSE_NS) begin
@@ -1910,14 +2087,15 @@ module vtx_chip_tb;
       end
     end
     descriptor_after_lane_reset();
+    restart_to_saturation();
     final_snapshot();
     if (last_anc_words[2][31:16] != 16'd0) begin
       fail($sformatf("status counts %0d credit errors from credits sent while links were down or quiet",
                      last_anc_words[2][31:16]));
     end
-    if (last_anc_words[2][15:0] != 16'(4 + 2 * SWEEP_STEPS)) begin
+    if (last_anc_words[2][15:0] != 16'(4 + 2 * SWEEP_STEPS + SATURATION_RESTARTS)) begin
       fail($sformatf("status counts %0d link-down events, %0d expected", last_anc_words[2][15:0],
-                     4 + 2 * SWEEP_STEPS));
+                     4 + 2 * SWEEP_STEPS + SATURATION_RESTARTS));
     end
   endtask
 
@@ -1979,6 +2157,7 @@ module vtx_chip_tb;
 
   task automatic test_credit_hold();
     logic [23:0] writes[$];
+    int          later_before;
 
     watchdog_ns = 3000000.0;
     anc_check_credit_errors = 1'b1;
@@ -2020,6 +2199,7 @@ module vtx_chip_tb;
     link_down_event(1);
     writes = '{write_word(REG_RESET, 16'h0008)};
     send_packet(writes);
+    link_known_down(1);
     rx_release_late(1, 1000.0, 20000.0);
     #21000.0;
     mark_links();
@@ -2043,6 +2223,30 @@ module vtx_chip_tb;
     lines(6, 256, 3, 6);
     drain(200000.0);
 
+    // RESTART of every link while the eight lines fill every bank, so that each bank's reissue
+    // count is raised once and every line goes out again with count 1.
+    hold_four(4'hF);
+    later_before = later_copies;
+    mark_links();
+    for (int link = 0; link < LINK_COUNT; link++) begin
+      link_down_event(link);
+    end
+    writes = '{write_word(REG_RESTART, 16'h000F)};
+    send_packet(writes);
+    for (int link = 0; link < LINK_COUNT; link++) begin
+      rx_release_late(link, 1000.0, 20000.0);
+    end
+    write_register(REG_TIMEOUT, 16'd4);
+    wait_up(4'hF, 200000.0, "RESTART of every link with every bank issued");
+    for (int link = 0; link < LINK_COUNT; link++) begin
+      rx_keep_over_lr(link, 1'b0);
+    end
+    drain(200000.0);
+    if (later_copies - later_before < 8) begin
+      fail($sformatf("%0d lines went out again after the RESTART of every link, 8 expected",
+                     later_copies - later_before));
+    end
+
     // A receiver that cancels its owed credits on LR.
     hold_four(4'b1000);
     rx_keep_over_lr(3, 1'b0);
diff --git a/tb/vtx_link_receiver.sv b/tb/vtx_link_receiver.sv
index 8eed0c6..fa88c52 100644
--- a/tb/vtx_link_receiver.sv
+++ b/tb/vtx_link_receiver.sv
@@ -158,6 +158,7 @@ module vtx_link_receiver #(
       lr_active        = 1'b1;
       rx_lr_start[LINK] = $realtime;
       rx_lr_count[LINK]++;
+      close_down(LINK, $realtime);
       if (verbose) begin
         note($sformatf("link %0d: LR", LINK));
       end
@@ -171,6 +172,7 @@ module vtx_link_receiver #(
       if ($realtime - rx_lr_start[LINK] > 2000.0) begin
         rx_up_count[LINK]++;
         rx_up_at[LINK] = $realtime;
+        link_seen_up(LINK);
         link_came_up(LINK);
         if (verbose) begin
           note($sformatf("link %0d: IDLE after LR", LINK));
diff --git a/tb/vtx_tb_pkg.sv b/tb/vtx_tb_pkg.sv
index 3966196..5280c19 100644
--- a/tb/vtx_tb_pkg.sv
+++ b/tb/vtx_tb_pkg.sv
@@ -88,6 +88,7 @@ package vtx_tb_pkg;
     int          index;
     bit          strict;             // numbered consecutively with the other strict members
     int          downs_at_write;
+    realtime     started_at;         // first pixel driven
     realtime     written_at;
     int          copies[2];
     realtime     copy_time[2];
@@ -101,6 +102,10 @@ package vtx_tb_pkg;
     logic [63:0] anc_seen[4];
     bit          anc_forbidden;      // bank 8 was still held, so no ancillary frame may come
     bit          overflow_seen;
+    int          last_link;          // link of the latest copy
+    int          last_count;         // reissue count of the latest copy, -1 before the first
+    realtime     last_count_sof;
+    int          expected_count;     // exact count of the next copy, -1 when not known
   endclass
 
   line_entry entries[$];
@@ -125,6 +130,7 @@ package vtx_tb_pkg;
     entry.keyed             = 1'b1;
     entry.group             = -1;
     entry.downs_at_write    = global_downs;
+    entry.started_at        = written_at;
     entry.written_at        = written_at;
     entry.optional          = 1'b0;
     entry.droppable         = 1'b0;
@@ -135,6 +141,10 @@ package vtx_tb_pkg;
     entry.anc_mandatory     = 1'b0;
     entry.anc_forbidden     = 1'b0;
     entry.overflow_seen     = 1'b0;
+    entry.last_link         = -1;
+    entry.last_count        = -1;
+    entry.last_count_sof    = 0.0;
+    entry.expected_count    = -1;
     for (int frame = 0; frame < 2; frame++) begin
       entry.copies[frame]       = 0;
       entry.copy_time[frame]    = 0.0;
@@ -172,6 +182,7 @@ package vtx_tb_pkg;
   bit      expect_frame1[LINK_COUNT] = '{default: 0};
   longint  frame1_key[LINK_COUNT] = '{default: 0};
   int      frame1_downs[LINK_COUNT] = '{default: 0};
+  int      frame1_count[LINK_COUNT] = '{default: 0};
   int      frames_seen[LINK_COUNT] = '{default: 0};
   int      anc_seen_count = 0;
   realtime line_done[$];
@@ -197,10 +208,107 @@ package vtx_tb_pkg;
   realtime credit_at_lr_until[LINK_COUNT] = '{default: 0.0};  // send a credit at each LR start before then
   realtime credit_pulse_ns = 21.0;                         // shortest credit pulse, high and low
 
+  // LINK HISTORY
+  // A down period opens when the testbench takes a link down and closes once the link is known not to be up, so
+  // every down of a link lies in a period of its own. The link-up mask and the reissue count are checked against it.
+  localparam realtime DOWN_EARLY_NS  = 1000.0;   // a down can come this long before the testbench notes it
+  localparam realtime UP_EARLY_NS    = 500.0;    // up rises at most this long before the receiver sees IDLE after LR
+  localparam realtime ISSUE_EARLY_NS = 2000.0;   // a frame is issued at most this long before its SOF
+  localparam realtime OPEN           = 1.0e15;
+
+  typedef enum {LINK_DOWN, LINK_UP, LINK_UNKNOWN} link_state_t;
+
+  realtime down_from[LINK_COUNT][$];
+  realtime down_until[LINK_COUNT][$];
+  realtime not_up_from[LINK_COUNT][$];
+  realtime up_from[LINK_COUNT][$];
+
+  function automatic void open_down(int link);
+    down_from[link].push_back($realtime - DOWN_EARLY_NS);
+    down_until[link].push_back(OPEN);
+  endfunction
+
+  // The link is not up from the given time until the receiver next sees it leave LR.
+  function automatic void close_down(int link, realtime when);
+    foreach (down_until[link][i]) begin
+      if (down_until[link][i] == OPEN) begin
+        down_until[link][i] = (when > down_from[link][i]) ? when : down_from[link][i];
+      end
+    end
+    not_up_from[link].push_back(when);
+  endfunction
+
+  function automatic void link_known_down(int link);
+    close_down(link, $realtime);
+  endfunction
+
+  function automatic void link_seen_up(int link);
+    up_from[link].push_back($realtime);
+  endfunction
+
+  // Down periods of all links that overlap the window, which bound the times a line can return to ready in it.
+  function automatic int downs_within(realtime first, realtime last);
+    int count;
+    count = 0;
+    for (int link = 0; link < LINK_COUNT; link++) begin
+      foreach (down_from[link][i]) begin
+        count += (down_from[link][i] <= last && down_until[link][i] >= first);
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic link_state_t link_state(int link, realtime first, realtime last);
+    realtime up_at;
+    realtime down_at;
+    bit      has_up;
+    bit      has_down;
+    has_up   = 1'b0;
+    has_down = 1'b0;
+    foreach (up_from[link][i]) begin
+      if (up_from[link][i] <= first && (!has_up || up_from[link][i] > up_at)) begin
+        up_at  = up_from[link][i];
+        has_up = 1'b1;
+      end
+    end
+    foreach (not_up_from[link][i]) begin
+      if (not_up_from[link][i] <= first && (!has_down || not_up_from[link][i] > down_at)) begin
+        down_at  = not_up_from[link][i];
+        has_down = 1'b1;
+      end
+    end
+
+    // Up throughout, unless a down period may have taken it down since.
+    if (has_up) begin
+      bit taken;
+      taken = 1'b0;
+      foreach (down_from[link][i]) begin
+        taken |= (down_until[link][i] > up_at && down_from[link][i] <= last);
+      end
+      if (!taken) begin
+        return LINK_UP;
+      end
+    end
+
+    // Not up throughout, unless it came up during the window or just after it.
+    if (has_down) begin
+      bit rose;
+      rose = 1'b0;
+      foreach (up_from[link][i]) begin
+        rose |= (up_from[link][i] > down_at && up_from[link][i] <= last + UP_EARLY_NS);
+      end
+      if (!rose) begin
+        return LINK_DOWN;
+      end
+    end
+    return LINK_UNKNOWN;
+  endfunction
+
   function automatic void link_down_event(int link);
     link_downs[link]++;
     global_downs++;
     aborts_allowed[link] = 1'b1;
+    open_down(link);
   endfunction
 
   function automatic void all_links_down_event();
@@ -455,6 +563,96 @@ package vtx_tb_pkg;
   int           captured_frame[16]     = '{default: 0};
   byte unsigned captured_body[16][VIDEO_BODY] = '{default: '{default: 8'd0}};
 
+  // HEADER BYTE 11
+  // Bits 3:0 hold the link-up mask and bits 7:4 the line's reissue count, both as they stood at the frame's issue.
+  int byte11_frames   = 0;
+  int mask_bits_known = 0;   // mask bits of other links that the link history fixes
+  int aborted_headers = 0;
+  int first_copies    = 0;   // frame 0 of a line's first copy
+  int first_exact     = 0;   // first copies with one count allowed
+  int later_copies    = 0;
+  int later_exact     = 0;
+
+  // The mask holds the carrying link, every link known up around the issue, and no link known down then.
+  function automatic void check_mask(int link, string name);
+    logic [3:0]  mask;
+    link_state_t state;
+    mask = frame_buffer[link][11][3:0];
+    byte11_frames++;
+    if (!mask[link]) begin
+      fail($sformatf("%s: link-up mask %04b lacks the carrying link", name, mask));
+    end
+    for (int other = 0; other < LINK_COUNT; other++) begin
+      if (other != link) begin
+        state = link_state(other, rx_last_sof[link] - ISSUE_EARLY_NS, rx_last_sof[link]);
+        if (state != LINK_UNKNOWN) begin
+          mask_bits_known++;
+        end
+        if (state == LINK_UP && !mask[other]) begin
+          fail($sformatf("%s: link-up mask %04b, but link %0d was up", name, mask, other));
+        end
+        if (state == LINK_DOWN && mask[other]) begin
+          fail($sformatf("%s: link-up mask %04b, but link %0d was not up", name, mask, other));
+        end
+      end
+    end
+  endfunction
+
+  // Frame 1 repeats the count of its frame 0. A new copy carries 0 first and a higher count after, or 15 again,
+  // and rises by at most one for each down period since the copy before, so by exactly one when there was one.
+  function automatic void check_count(int link, string name, line_entry entry, longint key, int frame);
+    int      count;
+    int      most;
+    int      least;
+    realtime sof;
+    count = frame_buffer[link][11][7:4];
+    sof   = rx_last_sof[link];
+    if (frame == 1) begin
+      if (expect_frame1[link] && frame1_key[link] == key && count != frame1_count[link]) begin
+        fail($sformatf("%s: reissue count %0d, frame 0 of the copy carried %0d", name, count, frame1_count[link]));
+      end
+      return;
+    end
+    frame1_count[link] = count;
+
+    if (entry.last_count < 0) begin
+      least = 0;
+      most  = downs_within(entry.started_at, sof);
+    end else begin
+      least = (entry.last_count == 15) ? 15 : entry.last_count + 1;
+      most  = entry.last_count + downs_within(entry.last_count_sof - ISSUE_EARLY_NS, sof);
+    end
+    if (most > 15) begin
+      most = 15;
+    end
+    if (entry.expected_count >= 0) begin
+      least = entry.expected_count;
+      most  = least;
+      entry.expected_count = -1;
+      if (count != least) begin
+        fail($sformatf("%s: reissue count %0d, expected %0d", name, count, least));
+      end
+    end else if (entry.last_count < 0 && count > most) begin
+      fail($sformatf("%s: first copy carries reissue count %0d with %0d down periods since the line was written",
+                     name, count, most));
+    end else if (entry.last_count >= 0 && count < least) begin
+      fail($sformatf("%s: reissue count %0d after %0d on the copy before", name, count, entry.last_count));
+    end else if (entry.last_count >= 0 && count > most) begin
+      fail($sformatf("%s: reissue count %0d after %0d on the copy before, with %0d down periods in between",
+                     name, count, entry.last_count, most - entry.last_count));
+    end
+    if (entry.last_count < 0) begin
+      first_copies++;
+      first_exact += (least == most);
+    end else begin
+      later_copies++;
+      later_exact += (least == most);
+    end
+    entry.last_count     = count;
+    entry.last_count_sof = sof;
+    entry.last_link      = link;
+  endfunction
+
   // FRAME CHECKS
   function automatic void check_frame(int link, int length, bit sof_init, int eof_kind);
     logic [31:0] crc;
@@ -504,9 +702,10 @@ package vtx_tb_pkg;
     if (anc != sof_init) begin
       fail($sformatf("%s: SOF%s3 with ancillary flag %0d", name, sof_init ? "i" : "n", anc));
     end
-    if (field(link, 10, 1) != link || field(link, 11, 1) != 0) begin
-      fail($sformatf("%s: link field %0d, reserved %0d", name, field(link, 10, 1), field(link, 11, 1)));
+    if (field(link, 10, 1) != link) begin
+      fail($sformatf("%s: link field %0d", name, field(link, 10, 1)));
     end
+    check_mask(link, name);
     if (field(link, 16, 2) != 0 || field(link, 20, 4) != 0) begin
       fail($sformatf("%s: reserved header bytes not zero", name));
     end
@@ -546,6 +745,8 @@ package vtx_tb_pkg;
       fail($sformatf("%s: user field %02h", name, frame_buffer[link][2]));
     end
 
+    check_count(link, name, entry, key, frame);
+
     // ORDER ON THE LINK
     if (frame == 1) begin
       if (!expect_frame1[link] || frame1_key[link] != key) begin
@@ -654,13 +855,35 @@ package vtx_tb_pkg;
     end
   endfunction
 
+  // The header of a frame ended by EOFa is checked too once a whole four-byte unit follows it, because the last
+  // unit before the EOFa can carry zero bytes. A copy cut this way still counts in the line's reissue count.
   function automatic void frame_aborted(int link, int length);
+    logic [7:0]  flags;
+    int unsigned container;
+    int unsigned line;
+    longint      key;
+    string       name;
     if (verbose) begin
       note($sformatf("link %0d: EOFa after %0d bytes", link, length));
     end
     if (!aborts_allowed[link]) begin
       fail($sformatf("link %0d: frame aborted after %0d bytes with no link-down cause", link, length));
     end
+    if (length >= HEADER_BYTES + 4) begin
+      flags     = frame_buffer[link][3];
+      container = field(link, 4, 4);
+      line      = field(link, 8, 2);
+      key       = make_key(flags[1], container, line);
+      name      = $sformatf("link %0d aborted %s frame (container %0d, line %0d, frame %0d)", link,
+                            flags[1] ? "ancillary" : "video", container, line, flags[0]);
+      aborted_headers++;
+      check_mask(link, name);
+      if (by_key.exists(key)) begin
+        check_count(link, name, by_key[key], key, flags[0]);
+      end else if (retired_by_key.exists(key)) begin
+        check_count(link, name, retired_by_key[key], key, flags[0]);
+      end
+    end
     expect_frame1[link] = 1'b0;
   endfunction
 
diff --git a/tests/cases/crosscheck_frames.hex b/tests/cases/crosscheck_frames.hex
index a18583f..e682bf3 100644
--- a/tests/cases/crosscheck_frames.hex
+++ b/tests/cases/crosscheck_frames.hex
@@ -14,7 +14,7 @@ a5
 00
 00
 00
-00
+0f
 00
 00
 00
@@ -1563,10 +1563,10 @@ b9
 cc
 8a
 99
-91
-49
-7b
-8c
+83
+80
+c5
+03
 bc
 b5
 36
@@ -1582,7 +1582,7 @@ a5
 00
 00
 00
-00
+0f
 00
 06
 00
@@ -3131,10 +3131,10 @@ a2
 c6
 e6
 3b
-3f
-81
-38
-42
+2d
+48
+86
+cd
 bc
 b5
 36
@@ -3150,7 +3150,7 @@ a5
 01
 00
 00
-00
+0f
 00
 0c
 00
@@ -4699,10 +4699,10 @@ c2
 e3
 f5
 ca
-b8
-5f
-98
-fa
+aa
+96
+26
+75
 bc
 b5
 36
@@ -4718,7 +4718,7 @@ a5
 01
 00
 00
-00
+0f
 00
 12
 00
@@ -6267,10 +6267,10 @@ af
 dd
 51
 6d
-e0
-87
-84
-8b
+f2
+4e
+3a
+04
 bc
 b5
 36
@@ -6286,7 +6286,7 @@ a5
 00
 00
 01
-00
+0f
 00
 00
 00
@@ -7835,10 +7835,10 @@ b9
 cc
 8a
 99
-08
-5e
-4b
-47
+1a
+97
+f5
+c8
 bc
 b5
 36
@@ -7854,7 +7854,7 @@ a5
 00
 00
 01
-00
+0f
 00
 06
 00
@@ -9403,10 +9403,10 @@ a2
 c6
 e6
 3b
-a6
-96
-08
-89
+b4
+5f
+b6
+06
 bc
 b5
 36
@@ -9422,7 +9422,7 @@ a5
 01
 00
 01
-00
+0f
 00
 0c
 00
@@ -10971,10 +10971,10 @@ c2
 e3
 f5
 ca
-21
-48
-a8
-31
+33
+81
+16
+be
 bc
 b5
 36
@@ -10990,7 +10990,7 @@ a5
 01
 00
 01
-00
+0f
 00
 12
 00
@@ -12539,10 +12539,10 @@ af
 dd
 51
 6d
-79
-90
-b4
-40
+6b
+59
+0a
+cf
 bc
 b5
 36
@@ -12558,7 +12558,7 @@ a5
 00
 00
 02
-00
+0f
 00
 00
 00
@@ -14107,10 +14107,10 @@ b9
 cc
 8a
 99
-e2
-60
-6a
-c1
+f0
+a9
+d4
+4e
 bc
 b5
 36
@@ -14126,7 +14126,7 @@ a5
 00
 00
 02
-00
+0f
 00
 06
 00
@@ -15675,10 +15675,10 @@ a2
 c6
 e6
 3b
-4c
-a8
-29
-0f
+5e
+61
+97
+80
 bc
 b5
 36
@@ -15694,7 +15694,7 @@ a5
 01
 00
 02
-00
+0f
 00
 0c
 00
@@ -17243,10 +17243,10 @@ c2
 e3
 f5
 ca
-cb
-76
-89
-b7
+d9
+bf
+37
+38
 bc
 b5
 36
@@ -17262,7 +17262,7 @@ a5
 01
 00
 02
-00
+0f
 00
 12
 00
@@ -18811,10 +18811,10 @@ af
 dd
 51
 6d
-93
-ae
-95
-c6
+81
+67
+2b
+49
 bc
 b5
 36
@@ -18830,7 +18830,7 @@ a5
 00
 00
 03
-00
+0f
 00
 00
 00
@@ -20379,10 +20379,10 @@ b9
 cc
 8a
 99
-7b
-77
-5a
-0a
+69
+be
+e4
+85
 bc
 b5
 36
@@ -20398,7 +20398,7 @@ a5
 00
 00
 03
-00
+0f
 00
 06
 00
@@ -21947,10 +21947,10 @@ a2
 c6
 e6
 3b
-d5
-bf
-19
-c4
+c7
+76
+a7
+4b
 bc
 b5
 36
@@ -21966,7 +21966,7 @@ a5
 01
 00
 03
-00
+0f
 00
 0c
 00
@@ -23515,10 +23515,10 @@ c2
 e3
 f5
 ca
-52
-61
-b9
-7c
+40
+a8
+07
+f3
 bc
 b5
 36
@@ -23534,7 +23534,7 @@ a5
 01
 00
 03
-00
+0f
 00
 12
 00
@@ -25083,7 +25083,7 @@ af
 dd
 51
 6d
-0a
-b9
-a5
-0d
+18
+70
+1b
+82
