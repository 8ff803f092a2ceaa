// Core of the transmitter between the pad ring and its units.
module vtx_core (
  input  logic        clk_core,
  input  logic        clk_pix,
  input  logic [23:0] pix_rgb,
  input  logic        pix_de,
  input  logic        pix_hsync,
  input  logic        pix_vsync,
  input  logic        clk_link,
  input  logic [3:0]  link_credit,
  output logic [31:0] link_data,
  output logic [3:0]  link_k,
  output logic        link_clk_fwd,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        irq
);

  // CLOCKS AND RESETS
  logic       core_clock;
  logic       pixel_clock;
  logic       link_clock;
  logic       rst_cfg_n;
  logic       rst_dp_n;
  logic       rst_pixc_n;
  logic       rst_pix_n;
  logic       rst_link_n;
  logic [3:0] lane_rst_part_n;

  // PIXEL FIFO
  logic        pf_push;
  logic [67:0] pf_push_data;
  logic        pf_full;
  logic        pf_empty;
  logic        pf_valid;
  logic [67:0] pf_entry;

  // WRITER
  logic        wr_alloc;
  logic [2:0]  wr_alloc_bank;
  logic        wr_done;
  logic [2:0]  wr_done_bank;
  logic [8:0]  wr_done_count;
  logic [9:0]  wr_done_line;
  logic [31:0] wr_done_container;
  logic [2:0]  wr_done_flags;
  logic        wr_drop;
  logic [2:0]  wr_drop_bank;
  logic        anc_req;
  logic [7:0]  wr_en;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic        ev_line_written;
  logic        ev_line_dropped;
  logic        ev_short;
  logic        ev_long;
  logic        ev_overflow;
  logic        ev_container;

  // CONFIGURATION
  logic [15:0] cfg_timeout;
  logic [7:0]  cfg_user;
  logic [7:0]  cfg_irq_mask;
  logic [7:0]  irq_clear;
  logic        part_pix;
  logic        part_dp;
  logic [3:0]  part_lane;
  logic [3:0]  part_restart;
  logic        ev_cfg_good;
  logic        ev_cfg_bad;

  // SCHEDULER
  logic             free_valid;
  logic [2:0]       free_bank;
  logic [8:0]       bank_owner_valid;
  logic [8:0][1:0]  bank_owner_lane;
  logic [3:0]       desc_valid;
  logic [3:0]       desc_bank;
  logic [8:0]       desc_base;
  logic [7:0]       desc_words;
  logic [7:0]       desc_fill;
  logic             desc_sof_init;
  logic             desc_eof_term;
  logic [191:0]     desc_header;
  logic [3:0]       abort_req;
  logic [3:0]       link_lr;
  logic [3:0]       link_up;
  logic             snap_take;
  logic [3:0]       ev_reissue;
  logic             ev_link_down;
  logic             ev_credit_error;
  logic             ev_anc_skipped;

  // BANKS AND LANES
  logic [8:0][63:0] bank_dout;
  logic [3:0]       lane_rd_en;
  logic [3:0][8:0]  lane_rd_addr;
  logic [3:0][3:0]  lane_rd_bank;
  logic [3:0][63:0] lane_rd_data;
  logic [3:0]       sent;
  logic [3:0]       abort_ack;
  logic [3:0]       credit_edge;
  logic [3:0]       credit_level;
  logic [3:0][7:0]  lane_link_data;
  logic [3:0]       lane_link_k;
  logic [26:0]      chain_out;
  logic [2:0]       lane_link_chain;   // clk_link chain from lane n to lane n+1

  // CLOCK AND RESET CONTROL
  vtx_clock_ctl u_clock_ctl (
    .clk_core_in (clk_core),
    .clk_pix_in  (clk_pix),
    .clk_link_in (clk_link),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_core    (core_clock),
    .clk_pix     (pixel_clock),
    .clk_link    (link_clock)
  );

  vtx_reset_ctl u_reset_ctl (
    .clk_core        (core_clock),
    .clk_pix         (pixel_clock),
    .clk_link        (link_clock),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .part_pix        (part_pix),
    .part_dp         (part_dp),
    .part_lane       (part_lane),
    .rst_cfg_n       (rst_cfg_n),
    .rst_dp_n        (rst_dp_n),
    .rst_pixc_n      (rst_pixc_n),
    .rst_pix_n       (rst_pix_n),
    .rst_link_n      (rst_link_n),
    .lane_rst_part_n (lane_rst_part_n)
  );

  // PIXEL PATH
  vtx_pix_capture u_pix_capture (
    .clk_pix      (pixel_clock),
    .rst_pix_n    (rst_pix_n),
    .pix_rgb      (pix_rgb),
    .pix_de       (pix_de),
    .pix_hsync    (pix_hsync),
    .pix_vsync    (pix_vsync),
    .fifo_full    (pf_full),
    .fifo_wr_en   (pf_push),
    .fifo_wr_data (pf_push_data)
  );

  // The writer and the configuration parser both take every head entry, so the FIFO pops whenever it holds one.
  assign pf_valid = ~pf_empty;

  vtx_async_fifo #(
    .WIDTH (68),
    .DEPTH (16)
  ) u_pix_fifo (
    .wr_clk   (pixel_clock),
    .wr_rst_n (rst_pix_n),
    .wr_en    (pf_push),
    .wr_data  (pf_push_data),
    .wr_full  (pf_full),
    .wr_space (),
    .rd_clk   (core_clock),
    .rd_rst_n (rst_pixc_n),
    .rd_en    (pf_valid),
    .rd_data  (pf_entry),
    .rd_empty (pf_empty),
    .scan_en  (scan_en)
  );

  vtx_writer u_writer (
    .clk_core          (core_clock),
    .rst_dp_n          (rst_dp_n),
    .pf_valid          (pf_valid),
    .pf_entry          (pf_entry),
    .part_pix          (part_pix),
    .free_valid        (free_valid),
    .free_bank         (free_bank),
    .wr_alloc          (wr_alloc),
    .wr_alloc_bank     (wr_alloc_bank),
    .wr_done           (wr_done),
    .wr_done_bank      (wr_done_bank),
    .wr_done_count     (wr_done_count),
    .wr_done_line      (wr_done_line),
    .wr_done_container (wr_done_container),
    .wr_done_flags     (wr_done_flags),
    .wr_drop           (wr_drop),
    .wr_drop_bank      (wr_drop_bank),
    .anc_req           (anc_req),
    .wr_en             (wr_en),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .ev_line_written   (ev_line_written),
    .ev_line_dropped   (ev_line_dropped),
    .ev_short          (ev_short),
    .ev_long           (ev_long),
    .ev_overflow       (ev_overflow),
    .ev_container      (ev_container)
  );

  // CONFIGURATION AND STATUS
  vtx_cfg u_cfg (
    .clk_core     (core_clock),
    .rst_cfg_n    (rst_cfg_n),
    .rst_dp_n     (rst_dp_n),
    .pf_valid     (pf_valid),
    .pf_entry     (pf_entry),
    .cfg_timeout  (cfg_timeout),
    .cfg_user     (cfg_user),
    .cfg_irq_mask (cfg_irq_mask),
    .irq_clear    (irq_clear),
    .part_pix     (part_pix),
    .part_dp      (part_dp),
    .part_lane    (part_lane),
    .part_restart (part_restart),
    .ev_cfg_good  (ev_cfg_good),
    .ev_cfg_bad   (ev_cfg_bad)
  );

  vtx_status u_status (
    .clk_core        (core_clock),
    .rst_dp_n        (rst_dp_n),
    .scan_en         (scan_en),
    .ev_line_written (ev_line_written),
    .ev_line_dropped (ev_line_dropped),
    .ev_short        (ev_short),
    .ev_long         (ev_long),
    .ev_overflow     (ev_overflow),
    .ev_cfg_good     (ev_cfg_good),
    .ev_cfg_bad      (ev_cfg_bad),
    .ev_reissue      (ev_reissue),
    .ev_link_down    (ev_link_down),
    .ev_credit_error (ev_credit_error),
    .ev_frame_sent   (sent),
    .ev_container    (ev_container),
    .ev_anc_skipped  (ev_anc_skipped),
    .link_up         (link_up),
    .cfg_timeout     (cfg_timeout),
    .cfg_user        (cfg_user),
    .cfg_irq_mask    (cfg_irq_mask),
    .irq_clear       (irq_clear),
    .snap_take       (snap_take),
    .owner_valid     (bank_owner_valid[8]),
    .owner_lane      (bank_owner_lane[8]),
    .rd_en           (lane_rd_en),
    .rd_addr         (lane_rd_addr),
    .snap_dout       (bank_dout[8]),
    .irq             (irq)
  );

  // SCHEDULER
  vtx_sched u_sched (
    .clk_core          (core_clock),
    .rst_dp_n          (rst_dp_n),
    .cfg_timeout       (cfg_timeout),
    .cfg_user          (cfg_user),
    .part_lane         (part_lane),
    .part_restart      (part_restart),
    .wr_alloc          (wr_alloc),
    .wr_alloc_bank     (wr_alloc_bank),
    .wr_done           (wr_done),
    .wr_done_bank      (wr_done_bank),
    .wr_done_count     (wr_done_count),
    .wr_done_line      (wr_done_line),
    .wr_done_container (wr_done_container),
    .wr_done_flags     (wr_done_flags),
    .wr_drop           (wr_drop),
    .wr_drop_bank      (wr_drop_bank),
    .anc_req           (anc_req),
    .sent              (sent),
    .abort_ack         (abort_ack),
    .credit_edge       (credit_edge),
    .credit_level      (credit_level),
    .free_valid        (free_valid),
    .free_bank         (free_bank),
    .bank_owner_valid  (bank_owner_valid),
    .bank_owner_lane   (bank_owner_lane),
    .desc_valid        (desc_valid),
    .desc_bank         (desc_bank),
    .desc_base         (desc_base),
    .desc_words        (desc_words),
    .desc_fill         (desc_fill),
    .desc_sof_init     (desc_sof_init),
    .desc_eof_term     (desc_eof_term),
    .desc_header       (desc_header),
    .abort_req         (abort_req),
    .link_lr           (link_lr),
    .link_up           (link_up),
    .snap_take         (snap_take),
    .ev_reissue        (ev_reissue),
    .ev_link_down      (ev_link_down),
    .ev_credit_error   (ev_credit_error),
    .ev_anc_skipped    (ev_anc_skipped)
  );

  // LINE STORE
  vtx_bank u_bank0 (
    .clk_core    (core_clock),
    .rst_dp_n    (rst_dp_n),
    .scan_en     (scan_en),
    .owner_valid (bank_owner_valid[0]),
    .owner_lane  (bank_owner_lane[0]),
    .wr_en       (wr_en[0]),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (lane_rd_en),
    .rd_addr     (lane_rd_addr),
    .dout        (bank_dout[0])
  );

  vtx_bank u_bank1 (
    .clk_core    (core_clock),
    .rst_dp_n    (rst_dp_n),
    .scan_en     (scan_en),
    .owner_valid (bank_owner_valid[1]),
    .owner_lane  (bank_owner_lane[1]),
    .wr_en       (wr_en[1]),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (lane_rd_en),
    .rd_addr     (lane_rd_addr),
    .dout        (bank_dout[1])
  );

  vtx_bank u_bank2 (
    .clk_core    (core_clock),
    .rst_dp_n    (rst_dp_n),
    .scan_en     (scan_en),
    .owner_valid (bank_owner_valid[2]),
    .owner_lane  (bank_owner_lane[2]),
    .wr_en       (wr_en[2]),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (lane_rd_en),
    .rd_addr     (lane_rd_addr),
    .dout        (bank_dout[2])
  );

  vtx_bank u_bank3 (
    .clk_core    (core_clock),
    .rst_dp_n    (rst_dp_n),
    .scan_en     (scan_en),
    .owner_valid (bank_owner_valid[3]),
    .owner_lane  (bank_owner_lane[3]),
    .wr_en       (wr_en[3]),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (lane_rd_en),
    .rd_addr     (lane_rd_addr),
    .dout        (bank_dout[3])
  );

  vtx_bank u_bank4 (
    .clk_core    (core_clock),
    .rst_dp_n    (rst_dp_n),
    .scan_en     (scan_en),
    .owner_valid (bank_owner_valid[4]),
    .owner_lane  (bank_owner_lane[4]),
    .wr_en       (wr_en[4]),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (lane_rd_en),
    .rd_addr     (lane_rd_addr),
    .dout        (bank_dout[4])
  );

  vtx_bank u_bank5 (
    .clk_core    (core_clock),
    .rst_dp_n    (rst_dp_n),
    .scan_en     (scan_en),
    .owner_valid (bank_owner_valid[5]),
    .owner_lane  (bank_owner_lane[5]),
    .wr_en       (wr_en[5]),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (lane_rd_en),
    .rd_addr     (lane_rd_addr),
    .dout        (bank_dout[5])
  );

  vtx_bank u_bank6 (
    .clk_core    (core_clock),
    .rst_dp_n    (rst_dp_n),
    .scan_en     (scan_en),
    .owner_valid (bank_owner_valid[6]),
    .owner_lane  (bank_owner_lane[6]),
    .wr_en       (wr_en[6]),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (lane_rd_en),
    .rd_addr     (lane_rd_addr),
    .dout        (bank_dout[6])
  );

  vtx_bank u_bank7 (
    .clk_core    (core_clock),
    .rst_dp_n    (rst_dp_n),
    .scan_en     (scan_en),
    .owner_valid (bank_owner_valid[7]),
    .owner_lane  (bank_owner_lane[7]),
    .wr_en       (wr_en[7]),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (lane_rd_en),
    .rd_addr     (lane_rd_addr),
    .dout        (bank_dout[7])
  );

  vtx_xbar u_xbar (
    .clk_core  (core_clock),
    .rst_dp_n  (rst_dp_n),
    .rd_bank   (lane_rd_bank),
    .bank_dout (bank_dout),
    .rd_data   (lane_rd_data)
  );

  // LANES
  // Lane n shifts chip chains 4n to 4n+2 from pix_rgb[4n+2:4n]. The lanes' short
  // clk_link chains run in series as chip chain 3, which frees chains 7, 11 and
  // 15 for the top's own flops.
  vtx_lane u_lane0 (
    .clk_core      (core_clock),
    .clk_link      (link_clock),
    .rst_n         (rst_n),
    .rst_part_n    (lane_rst_part_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (pix_rgb[3:0]),
    .scan_out      ({lane_link_chain[0], chain_out[2:0]}),
    .desc_valid    (desc_valid[0]),
    .desc_bank     (desc_bank),
    .desc_base     (desc_base),
    .desc_words    (desc_words),
    .desc_fill     (desc_fill),
    .desc_sof_init (desc_sof_init),
    .desc_eof_term (desc_eof_term),
    .desc_header   (desc_header),
    .rd_en         (lane_rd_en[0]),
    .rd_addr       (lane_rd_addr[0]),
    .rd_bank       (lane_rd_bank[0]),
    .rd_data       (lane_rd_data[0]),
    .sent          (sent[0]),
    .abort_req     (abort_req[0]),
    .abort_ack     (abort_ack[0]),
    .link_lr       (link_lr[0]),
    .credit_in     (link_credit[0]),
    .credit_edge   (credit_edge[0]),
    .credit_level  (credit_level[0]),
    .link_data     (lane_link_data[0]),
    .link_k        (lane_link_k[0])
  );

  vtx_lane u_lane1 (
    .clk_core      (core_clock),
    .clk_link      (link_clock),
    .rst_n         (rst_n),
    .rst_part_n    (lane_rst_part_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ({lane_link_chain[0], pix_rgb[6:4]}),
    .scan_out      ({lane_link_chain[1], chain_out[6:4]}),
    .desc_valid    (desc_valid[1]),
    .desc_bank     (desc_bank),
    .desc_base     (desc_base),
    .desc_words    (desc_words),
    .desc_fill     (desc_fill),
    .desc_sof_init (desc_sof_init),
    .desc_eof_term (desc_eof_term),
    .desc_header   (desc_header),
    .rd_en         (lane_rd_en[1]),
    .rd_addr       (lane_rd_addr[1]),
    .rd_bank       (lane_rd_bank[1]),
    .rd_data       (lane_rd_data[1]),
    .sent          (sent[1]),
    .abort_req     (abort_req[1]),
    .abort_ack     (abort_ack[1]),
    .link_lr       (link_lr[1]),
    .credit_in     (link_credit[1]),
    .credit_edge   (credit_edge[1]),
    .credit_level  (credit_level[1]),
    .link_data     (lane_link_data[1]),
    .link_k        (lane_link_k[1])
  );

  vtx_lane u_lane2 (
    .clk_core      (core_clock),
    .clk_link      (link_clock),
    .rst_n         (rst_n),
    .rst_part_n    (lane_rst_part_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ({lane_link_chain[1], pix_rgb[10:8]}),
    .scan_out      ({lane_link_chain[2], chain_out[10:8]}),
    .desc_valid    (desc_valid[2]),
    .desc_bank     (desc_bank),
    .desc_base     (desc_base),
    .desc_words    (desc_words),
    .desc_fill     (desc_fill),
    .desc_sof_init (desc_sof_init),
    .desc_eof_term (desc_eof_term),
    .desc_header   (desc_header),
    .rd_en         (lane_rd_en[2]),
    .rd_addr       (lane_rd_addr[2]),
    .rd_bank       (lane_rd_bank[2]),
    .rd_data       (lane_rd_data[2]),
    .sent          (sent[2]),
    .abort_req     (abort_req[2]),
    .abort_ack     (abort_ack[2]),
    .link_lr       (link_lr[2]),
    .credit_in     (link_credit[2]),
    .credit_edge   (credit_edge[2]),
    .credit_level  (credit_level[2]),
    .link_data     (lane_link_data[2]),
    .link_k        (lane_link_k[2])
  );

  vtx_lane u_lane3 (
    .clk_core      (core_clock),
    .clk_link      (link_clock),
    .rst_n         (rst_n),
    .rst_part_n    (lane_rst_part_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ({lane_link_chain[2], pix_rgb[14:12]}),
    .scan_out      ({chain_out[3], chain_out[14:12]}),
    .desc_valid    (desc_valid[3]),
    .desc_bank     (desc_bank),
    .desc_base     (desc_base),
    .desc_words    (desc_words),
    .desc_fill     (desc_fill),
    .desc_sof_init (desc_sof_init),
    .desc_eof_term (desc_eof_term),
    .desc_header   (desc_header),
    .rd_en         (lane_rd_en[3]),
    .rd_addr       (lane_rd_addr[3]),
    .rd_bank       (lane_rd_bank[3]),
    .rd_data       (lane_rd_data[3]),
    .sent          (sent[3]),
    .abort_req     (abort_req[3]),
    .abort_ack     (abort_ack[3]),
    .link_lr       (link_lr[3]),
    .credit_in     (link_credit[3]),
    .credit_edge   (credit_edge[3]),
    .credit_level  (credit_level[3]),
    .link_data     (lane_link_data[3]),
    .link_k        (lane_link_k[3])
  );

  // LINK OUTPUT
  // The top's chains end in taps that the stitcher reconnects.
  vtx_scan_tap u_scan_tap7 (.so (chain_out[7]));
  vtx_scan_tap u_scan_tap11 (.so (chain_out[11]));
  vtx_scan_tap u_scan_tap15 (.so (chain_out[15]));
  vtx_scan_tap u_scan_tap16 (.so (chain_out[16]));
  vtx_scan_tap u_scan_tap17 (.so (chain_out[17]));
  vtx_scan_tap u_scan_tap18 (.so (chain_out[18]));
  vtx_scan_tap u_scan_tap19 (.so (chain_out[19]));
  vtx_scan_tap u_scan_tap20 (.so (chain_out[20]));
  vtx_scan_tap u_scan_tap21 (.so (chain_out[21]));
  vtx_scan_tap u_scan_tap22 (.so (chain_out[22]));
  vtx_scan_tap u_scan_tap23 (.so (chain_out[23]));
  vtx_scan_tap u_scan_tap24 (.so (chain_out[24]));
  vtx_scan_tap u_scan_tap25 (.so (chain_out[25]));
  vtx_scan_tap u_scan_tap26 (.so (chain_out[26]));

  vtx_link_out u_link_out (
    .clk_link     (link_clock),
    .rst_link_n   (rst_link_n),
    .test_mode    (test_mode),
    .lane_data    (lane_link_data),
    .lane_k       (lane_link_k),
    .scan_out     (chain_out),
    .link_data    (link_data),
    .link_k       (link_k),
    .link_clk_fwd (link_clk_fwd)
  );

endmodule
