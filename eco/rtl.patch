diff --git a/rtl/vtx_bank.sv b/rtl/vtx_bank.sv
index 5914285..51eae7b 100644
--- a/rtl/vtx_bank.sv
+++ b/rtl/vtx_bank.sv
@@ -10,10 +10,10 @@ module vtx_bank (
   input  logic [63:0]     wr_data,
   input  logic [3:0]      rd_en,
   input  logic [3:0][8:0] rd_addr,
+  output logic            owned,
   output logic [63:0]     dout
 );
 
-  logic        owned;
   logic [1:0]  lane;
   logic        owned_read;
   logic        sram_enable;
diff --git a/rtl/vtx_core.sv b/rtl/vtx_core.sv
index 085a6e4..08d3f25 100644
--- a/rtl/vtx_core.sv
+++ b/rtl/vtx_core.sv
@@ -93,6 +93,7 @@ module vtx_core (
   logic             ev_anc_skipped;
 
   // BANKS AND LANES
+  logic [8:0]       bank_owned;        // owner registers, bank_owner_valid one cycle later
   logic [8:0][63:0] bank_dout;
   logic [3:0]       lane_rd_en;
   logic [3:0][8:0]  lane_rd_addr;
@@ -247,6 +248,7 @@ module vtx_core (
     .owner_lane      (bank_owner_lane[8]),
     .rd_en           (lane_rd_en),
     .rd_addr         (lane_rd_addr),
+    .owned           (bank_owned[8]),
     .snap_dout       (bank_dout[8]),
     .irq             (irq)
   );
@@ -270,6 +272,7 @@ module vtx_core (
     .wr_drop           (wr_drop),
     .wr_drop_bank      (wr_drop_bank),
     .anc_req           (anc_req),
+    .bank_owned        (bank_owned),
     .sent              (sent),
     .abort_ack         (abort_ack),
     .credit_edge       (credit_edge),
@@ -308,6 +311,7 @@ module vtx_core (
     .wr_data     (wr_data),
     .rd_en       (lane_rd_en),
     .rd_addr     (lane_rd_addr),
+    .owned       (bank_owned[0]),
     .dout        (bank_dout[0])
   );
 
@@ -322,6 +326,7 @@ module vtx_core (
     .wr_data     (wr_data),
     .rd_en       (lane_rd_en),
     .rd_addr     (lane_rd_addr),
+    .owned       (bank_owned[1]),
     .dout        (bank_dout[1])
   );
 
@@ -336,6 +341,7 @@ module vtx_core (
     .wr_data     (wr_data),
     .rd_en       (lane_rd_en),
     .rd_addr     (lane_rd_addr),
+    .owned       (bank_owned[2]),
     .dout        (bank_dout[2])
   );
 
@@ -350,6 +356,7 @@ module vtx_core (
     .wr_data     (wr_data),
     .rd_en       (lane_rd_en),
     .rd_addr     (lane_rd_addr),
+    .owned       (bank_owned[3]),
     .dout        (bank_dout[3])
   );
 
@@ -364,6 +371,7 @@ module vtx_core (
     .wr_data     (wr_data),
     .rd_en       (lane_rd_en),
     .rd_addr     (lane_rd_addr),
+    .owned       (bank_owned[4]),
     .dout        (bank_dout[4])
   );
 
@@ -378,6 +386,7 @@ module vtx_core (
     .wr_data     (wr_data),
     .rd_en       (lane_rd_en),
     .rd_addr     (lane_rd_addr),
+    .owned       (bank_owned[5]),
     .dout        (bank_dout[5])
   );
 
@@ -392,6 +401,7 @@ module vtx_core (
     .wr_data     (wr_data),
     .rd_en       (lane_rd_en),
     .rd_addr     (lane_rd_addr),
+    .owned       (bank_owned[6]),
     .dout        (bank_dout[6])
   );
 
@@ -406,6 +416,7 @@ module vtx_core (
     .wr_data     (wr_data),
     .rd_en       (lane_rd_en),
     .rd_addr     (lane_rd_addr),
+    .owned       (bank_owned[7]),
     .dout        (bank_dout[7])
   );
 
diff --git a/rtl/vtx_sched.sv b/rtl/vtx_sched.sv
index ef64829..e996e7d 100644
--- a/rtl/vtx_sched.sv
+++ b/rtl/vtx_sched.sv
@@ -17,6 +17,7 @@ module vtx_sched (
   input  logic             wr_drop,
   input  logic [2:0]       wr_drop_bank,
   input  logic             anc_req,
+  input  logic [8:0]       bank_owned,
   input  logic [3:0]       sent,
   input  logic [3:0]       abort_ack,
   input  logic [3:0]       credit_edge,
@@ -56,6 +57,7 @@ module vtx_sched (
   logic [7:0][2:0]  flags_table;
   logic [7:0][8:0]  count_table;
   logic [8:0][8:0]  older_upper;     // [i][j], i < j: bank i became ready before bank j
+  logic [8:0][3:0]  reissue_table;   // returns to ready since the line was written, held at 15
 
   logic [8:0]       ready;
   logic [8:0][8:0]  older;           // full relation derived from older_upper
@@ -360,6 +362,25 @@ module vtx_sched (
     end
   end
 
+  // REISSUE COUNTS
+  // A bank that shows ready while its owner register still shows it issued was put back one
+  // edge earlier. The raise is taken from these registers rather than from reissue so that an
+  // ECO finds every input of it by name in the signed-off netlist.
+  always_ff @(posedge clk_core or negedge rst_dp_n) begin
+    if (!rst_dp_n) begin
+      reissue_table <= '0;
+    end else begin
+      for (int i = 0; i < 9; i++) begin
+        if (bank_state[i] == WRITING) begin
+          reissue_table[i] <= 4'd0;
+        end
+        if (ready[i] & bank_owned[i] & (reissue_table[i] != 4'd15)) begin
+          reissue_table[i] <= reissue_table[i] + 4'd1;
+        end
+      end
+    end
+  end
+
   // a finished line is younger than every line in the table, a released snapshot
   // sits just ahead of it
   always_ff @(posedge clk_core or negedge rst_dp_n) begin
@@ -418,6 +439,8 @@ module vtx_sched (
     .container_table (container_table),
     .flags_table     (flags_table),
     .count_table     (count_table),
+    .link_up         (up),
+    .reissue_table   (reissue_table),
     .desc_valid_next (desc_valid_next),
     .desc_valid      (desc_valid),
     .desc_bank       (desc_bank),
diff --git a/rtl/vtx_sched_desc.sv b/rtl/vtx_sched_desc.sv
index 436f4cb..ac2f397 100644
--- a/rtl/vtx_sched_desc.sv
+++ b/rtl/vtx_sched_desc.sv
@@ -13,6 +13,8 @@ module vtx_sched_desc (
   input  logic [8:0][31:0] container_table,
   input  logic [7:0][2:0]  flags_table,      // {overflow, long, short}
   input  logic [7:0][8:0]  count_table,
+  input  logic [3:0]       link_up,
+  input  logic [8:0][3:0]  reissue_table,
   output logic [3:0]       desc_valid_next,
   output logic [3:0]       desc_valid,
   output logic [3:0]       desc_bank,
@@ -29,6 +31,7 @@ module vtx_sched_desc (
   logic [31:0] container;
   logic [2:0]  flags;
   logic [8:0]  count;
+  logic [3:0]  reissues;
   logic [7:0]  fill;
   logic [12:0] frame_index3;
   logic [31:0] offset;
@@ -44,6 +47,7 @@ module vtx_sched_desc (
     container = 32'd0;
     flags = 3'd0;
     count = 9'd0;
+    reissues = 4'd0;
     for (int i = 0; i < 8; i++) begin
       line = line | (line_table[i] & {10{issue_select[i]}});
       flags = flags | (flags_table[i] & {3{issue_select[i]}});
@@ -51,6 +55,7 @@ module vtx_sched_desc (
     end
     for (int i = 0; i < 9; i++) begin
       container = container | (container_table[i] & {32{issue_select[i]}});
+      reissues = reissues | (reissue_table[i] & {4{issue_select[i]}});
     end
   end
 
@@ -106,9 +111,19 @@ module vtx_sched_desc (
       desc_sof_init <= ancillary;
       desc_eof_term <= !ancillary & issue_frame & (line == 10'd767);
       desc_header[63:0] <= {container, header_flags, cfg_user, 8'h61, 8'h44};
-      desc_header[127:64] <= {offset, 8'h00, 6'd0, issue_link, 6'd0, line};
+      desc_header[127:64] <= {offset, reissues, link_up, 6'd0, issue_link, 6'd0, line};
       desc_header[191:128] <= {32'd0, payload_bytes, 16'd0};
     end
   end
 
+  // CHECKS
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+    end else begin
+      for (int n = 0; n < 4; n++) begin
+        assert (!(desc_valid[n] && !desc_header[88 + n])) else $error("descriptor to link %0d without its own link-up bit", n);
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/vtx_status.sv b/rtl/vtx_status.sv
index 06df088..ba84888 100644
--- a/rtl/vtx_status.sv
+++ b/rtl/vtx_status.sv
@@ -28,6 +28,7 @@ module vtx_status (
   input  logic [1:0]       owner_lane,
   input  logic [3:0]       rd_en,
   input  logic [3:0][8:0]  rd_addr,
+  output logic             owned,
   output logic [63:0]      snap_dout,
   output logic             irq
 );
@@ -155,7 +156,6 @@ module vtx_status (
 
   // The port keeps the timing of an SRAM bank, with its own owner copy, the
   // address on the first edge and the data on the second.
-  logic       owned;
   logic [1:0] lane;
   logic       read_valid;
   logic [1:0] read_word;
