diff --git a/rtl/vtx_core.sv b/rtl/vtx_core.sv
index 08d3f25..9442b32 100644
--- a/rtl/vtx_core.sv
+++ b/rtl/vtx_core.sv
@@ -89,6 +89,7 @@ module vtx_core (
   logic             snap_take;
   logic [3:0]       ev_reissue;
   logic             ev_link_down;
+  logic             ev_link_up;
   logic             ev_credit_error;
   logic             ev_anc_skipped;
 
@@ -234,6 +235,7 @@ module vtx_core (
     .ev_cfg_bad      (ev_cfg_bad),
     .ev_reissue      (ev_reissue),
     .ev_link_down    (ev_link_down),
+    .ev_link_up      (ev_link_up),
     .ev_credit_error (ev_credit_error),
     .ev_frame_sent   (sent),
     .ev_container    (ev_container),
@@ -295,6 +297,7 @@ module vtx_core (
     .snap_take         (snap_take),
     .ev_reissue        (ev_reissue),
     .ev_link_down      (ev_link_down),
+    .ev_link_up        (ev_link_up),
     .ev_credit_error   (ev_credit_error),
     .ev_anc_skipped    (ev_anc_skipped)
   );
diff --git a/rtl/vtx_sched.sv b/rtl/vtx_sched.sv
index e996e7d..d0d7db1 100644
--- a/rtl/vtx_sched.sv
+++ b/rtl/vtx_sched.sv
@@ -40,6 +40,7 @@ module vtx_sched (
   output logic             snap_take,
   output logic [3:0]       ev_reissue,
   output logic             ev_link_down,
+  output logic             ev_link_up,
   output logic             ev_credit_error,
   output logic             ev_anc_skipped
 );
@@ -74,6 +75,7 @@ module vtx_sched (
   logic [3:0]       continue_ok;
   logic [3:0]       blocked;
   logic [3:0]       up;
+  logic [3:0]       went_up;
   logic [3:0]       quiet;
   logic [3:0]       busy;
   logic [3:0]       abort_wait;
@@ -198,6 +200,7 @@ module vtx_sched (
       .continue_ok     (continue_ok[n]),
       .blocked         (blocked[n]),
       .up              (up[n]),
+      .went_up         (went_up[n]),
       .quiet           (quiet[n]),
       .busy            (busy[n]),
       .abort_wait      (abort_wait[n]),
@@ -466,12 +469,14 @@ module vtx_sched (
       ev_anc_skipped <= 1'b0;
       ev_reissue <= 4'd0;
       ev_link_down <= 1'b0;
+      ev_link_up <= 1'b0;
       ev_credit_error <= 1'b0;
     end else begin
       snap_take <= anc_req & (bank_state[SNAP] == FREE);
       ev_anc_skipped <= anc_req & (bank_state[SNAP] != FREE);
       ev_reissue <= {1'b0, reissue_count};
       ev_link_down <= |(take_down & up);
+      ev_link_up <= |went_up;
       ev_credit_error <= |(take_credit & list_empty);
     end
   end
diff --git a/rtl/vtx_sched_link.sv b/rtl/vtx_sched_link.sv
index 6a07dcf..6d12b3c 100644
--- a/rtl/vtx_sched_link.sv
+++ b/rtl/vtx_sched_link.sv
@@ -24,6 +24,7 @@ module vtx_sched_link (
   output logic        continue_ok,
   output logic        blocked,         // lane reset seen but not yet taken
   output logic        up,
+  output logic        went_up,         // up rises at the coming edge
   output logic        quiet,
   output logic        busy,
   output logic        abort_wait,
@@ -56,6 +57,7 @@ module vtx_sched_link (
   logic        timer_clear;
   logic        quiet_done;
   logic        reset_end;
+  logic        up_next;
   logic        busy_next;
   logic        abort_wait_next;
   logic        ack_seen_next;
@@ -129,6 +131,20 @@ module vtx_sched_link (
     end
   end
 
+  // The rise is taken from the next value of up rather than from quiet_done, so that it depends
+  // only on the D and Q nets of the up register, which a metal change can reach. up_next must
+  // follow the register above.
+  always_comb begin
+    up_next = up;
+    if (take_down) begin
+      up_next = 1'b0;
+    end else if (!reset_end & quiet_done) begin
+      up_next = 1'b1;
+    end
+  end
+
+  assign went_up = !up & up_next;
+
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       reset_req <= 1'b0;
@@ -247,6 +263,8 @@ module vtx_sched_link (
       assert (!(take_issue && (busy || credits == 3'd0 || !up))) else $error("issue to a link that cannot take it");
       assert (!(take_credit && !credit_request)) else $error("credit taken without a credit edge");
       assert (!(up && (quiet || down || in_reset))) else $error("link in two states");
+      assert (!(quiet && in_reset)) else $error("link quiet and in reset");
+      assert (went_up == (quiet_done && !take_down)) else $error("link goes up other than at the end of its quiet period");
     end
   end
 
diff --git a/rtl/vtx_status.sv b/rtl/vtx_status.sv
index ba84888..92474b4 100644
--- a/rtl/vtx_status.sv
+++ b/rtl/vtx_status.sv
@@ -12,6 +12,7 @@ module vtx_status (
   input  logic             ev_cfg_bad,
   input  logic [3:0]       ev_reissue,       // number of lines reissued
   input  logic             ev_link_down,
+  input  logic             ev_link_up,
   input  logic             ev_credit_error,
   input  logic [3:0]       ev_frame_sent,    // one bit per lane
   input  logic             ev_container,
@@ -19,10 +20,8 @@ module vtx_status (
   input  logic [3:0]       link_up,
   input  logic [15:0]      cfg_timeout,
   input  logic [7:0]       cfg_user,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [7:0]       cfg_irq_mask,     // bit 7 has no flag
+  input  logic [7:0]       cfg_irq_mask,
   input  logic [7:0]       irq_clear,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic             snap_take,
   input  logic             owner_valid,
   input  logic [1:0]       owner_lane,
@@ -96,10 +95,11 @@ module vtx_status (
 
   // FLAGS AND INTERRUPT
 
-  logic [6:0] flags;
-  logic [6:0] flag_events;
+  logic [7:0] flags;
+  logic [7:0] flag_events;
 
-  assign flag_events = {ev_anc_skipped,
+  assign flag_events = {ev_link_up,
+                        ev_anc_skipped,
                         ev_credit_error,
                         ev_link_down,
                         ev_cfg_bad,
@@ -110,11 +110,11 @@ module vtx_status (
   // an event in the clearing cycle keeps its flag set
   always_ff @(posedge clk_core or negedge rst_dp_n) begin
     if (!rst_dp_n) begin
-      flags <= 7'd0;
+      flags <= 8'd0;
       irq   <= 1'b0;
     end else begin
-      flags <= (flags & ~irq_clear[6:0]) | flag_events;
-      irq   <= |(flags & cfg_irq_mask[6:0]);
+      flags <= (flags & ~irq_clear) | flag_events;
+      irq   <= |(flags & cfg_irq_mask);
     end
   end
 
@@ -122,7 +122,7 @@ module vtx_status (
 
   logic         snap_clk;
   logic [191:0] snapshot;                 // words 0 to 2
-  logic [6:0]   snap_flags;
+  logic [7:0]   snap_flags;
   logic [3:0]   snap_link_up;
   logic [15:0]  snap_timeout;
   logic [7:0]   snap_user;
@@ -137,7 +137,7 @@ module vtx_status (
   always_ff @(posedge snap_clk or negedge rst_dp_n) begin
     if (!rst_dp_n) begin
       snapshot     <= '0;
-      snap_flags   <= 7'd0;
+      snap_flags   <= 8'd0;
       snap_link_up <= 4'd0;
       snap_timeout <= 16'd0;
       snap_user    <= 8'd0;
@@ -192,7 +192,7 @@ module vtx_status (
       2'd0: word = snapshot[63:0];
       2'd1: word = snapshot[127:64];
       2'd2: word = snapshot[191:128];
-      default: word = {24'd0, snap_user, snap_timeout, 4'd0, snap_link_up, 1'b0, snap_flags};
+      default: word = {24'd0, snap_user, snap_timeout, 4'd0, snap_link_up, snap_flags};
     endcase
     if (read_zero) begin
       word = 64'd0;
