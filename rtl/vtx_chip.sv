// Pad ring around the transmitter core.
module vtx_chip (
  input  wire        clk_core,
  input  wire        clk_pix,
  input  wire [23:0] pix_rgb,
  input  wire        pix_de,
  input  wire        pix_hsync,
  input  wire        pix_vsync,
  input  wire        clk_link,
  input  wire [3:0]  link_credit,
  output wire [31:0] link_data,
  output wire [3:0]  link_k,
  output wire        link_clk_fwd,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        irq
);

  // CORE SIDE
  logic        core_clk_core;
  logic        core_clk_pix;
  logic [23:0] core_pix_rgb;
  logic        core_pix_de;
  logic        core_pix_hsync;
  logic        core_pix_vsync;
  logic        core_clk_link;
  logic [3:0]  core_link_credit;
  logic [31:0] core_link_data;
  logic [3:0]  core_link_k;
  logic        core_link_clk_fwd;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        core_irq;

  // CLOCK INPUTS
  sg13g2_IOPadIn      u_pad_clk_core         (.pad (clk_core), .p2c (core_clk_core));
  sg13g2_IOPadIn      u_pad_clk_pix          (.pad (clk_pix), .p2c (core_clk_pix));
  sg13g2_IOPadIn      u_pad_clk_link         (.pad (clk_link), .p2c (core_clk_link));

  // PIXEL INPUTS
  sg13g2_IOPadIn      u_pad_pix_rgb_0        (.pad (pix_rgb[0]), .p2c (core_pix_rgb[0]));
  sg13g2_IOPadIn      u_pad_pix_rgb_1        (.pad (pix_rgb[1]), .p2c (core_pix_rgb[1]));
  sg13g2_IOPadIn      u_pad_pix_rgb_2        (.pad (pix_rgb[2]), .p2c (core_pix_rgb[2]));
  sg13g2_IOPadIn      u_pad_pix_rgb_3        (.pad (pix_rgb[3]), .p2c (core_pix_rgb[3]));
  sg13g2_IOPadIn      u_pad_pix_rgb_4        (.pad (pix_rgb[4]), .p2c (core_pix_rgb[4]));
  sg13g2_IOPadIn      u_pad_pix_rgb_5        (.pad (pix_rgb[5]), .p2c (core_pix_rgb[5]));
  sg13g2_IOPadIn      u_pad_pix_rgb_6        (.pad (pix_rgb[6]), .p2c (core_pix_rgb[6]));
  sg13g2_IOPadIn      u_pad_pix_rgb_7        (.pad (pix_rgb[7]), .p2c (core_pix_rgb[7]));
  sg13g2_IOPadIn      u_pad_pix_rgb_8        (.pad (pix_rgb[8]), .p2c (core_pix_rgb[8]));
  sg13g2_IOPadIn      u_pad_pix_rgb_9        (.pad (pix_rgb[9]), .p2c (core_pix_rgb[9]));
  sg13g2_IOPadIn      u_pad_pix_rgb_10       (.pad (pix_rgb[10]), .p2c (core_pix_rgb[10]));
  sg13g2_IOPadIn      u_pad_pix_rgb_11       (.pad (pix_rgb[11]), .p2c (core_pix_rgb[11]));
  sg13g2_IOPadIn      u_pad_pix_rgb_12       (.pad (pix_rgb[12]), .p2c (core_pix_rgb[12]));
  sg13g2_IOPadIn      u_pad_pix_rgb_13       (.pad (pix_rgb[13]), .p2c (core_pix_rgb[13]));
  sg13g2_IOPadIn      u_pad_pix_rgb_14       (.pad (pix_rgb[14]), .p2c (core_pix_rgb[14]));
  sg13g2_IOPadIn      u_pad_pix_rgb_15       (.pad (pix_rgb[15]), .p2c (core_pix_rgb[15]));
  sg13g2_IOPadIn      u_pad_pix_rgb_16       (.pad (pix_rgb[16]), .p2c (core_pix_rgb[16]));
  sg13g2_IOPadIn      u_pad_pix_rgb_17       (.pad (pix_rgb[17]), .p2c (core_pix_rgb[17]));
  sg13g2_IOPadIn      u_pad_pix_rgb_18       (.pad (pix_rgb[18]), .p2c (core_pix_rgb[18]));
  sg13g2_IOPadIn      u_pad_pix_rgb_19       (.pad (pix_rgb[19]), .p2c (core_pix_rgb[19]));
  sg13g2_IOPadIn      u_pad_pix_rgb_20       (.pad (pix_rgb[20]), .p2c (core_pix_rgb[20]));
  sg13g2_IOPadIn      u_pad_pix_rgb_21       (.pad (pix_rgb[21]), .p2c (core_pix_rgb[21]));
  sg13g2_IOPadIn      u_pad_pix_rgb_22       (.pad (pix_rgb[22]), .p2c (core_pix_rgb[22]));
  sg13g2_IOPadIn      u_pad_pix_rgb_23       (.pad (pix_rgb[23]), .p2c (core_pix_rgb[23]));
  sg13g2_IOPadIn      u_pad_pix_de           (.pad (pix_de), .p2c (core_pix_de));
  // only a scan chain reads this pad, and chains are stitched after synthesis
  (* keep *) sg13g2_IOPadIn u_pad_pix_hsync (.pad (pix_hsync), .p2c (core_pix_hsync));
  sg13g2_IOPadIn      u_pad_pix_vsync        (.pad (pix_vsync), .p2c (core_pix_vsync));

  // CONTROL
  sg13g2_IOPadIn      u_pad_rst_n            (.pad (rst_n), .p2c (core_rst_n));
  sg13g2_IOPadIn      u_pad_test_mode        (.pad (test_mode), .p2c (core_test_mode));
  sg13g2_IOPadIn      u_pad_scan_en          (.pad (scan_en), .p2c (core_scan_en));
  sg13g2_IOPadOut30mA u_pad_irq              (.pad (irq), .c2p (core_irq));

  // LINK INPUTS
  sg13g2_IOPadIn      u_pad_link_credit_0    (.pad (link_credit[0]), .p2c (core_link_credit[0]));
  sg13g2_IOPadIn      u_pad_link_credit_1    (.pad (link_credit[1]), .p2c (core_link_credit[1]));
  sg13g2_IOPadIn      u_pad_link_credit_2    (.pad (link_credit[2]), .p2c (core_link_credit[2]));
  sg13g2_IOPadIn      u_pad_link_credit_3    (.pad (link_credit[3]), .p2c (core_link_credit[3]));

  // LINK OUTPUTS
  sg13g2_IOPadOut30mA u_pad_link_data_0      (.pad (link_data[0]), .c2p (core_link_data[0]));
  sg13g2_IOPadOut30mA u_pad_link_data_1      (.pad (link_data[1]), .c2p (core_link_data[1]));
  sg13g2_IOPadOut30mA u_pad_link_data_2      (.pad (link_data[2]), .c2p (core_link_data[2]));
  sg13g2_IOPadOut30mA u_pad_link_data_3      (.pad (link_data[3]), .c2p (core_link_data[3]));
  sg13g2_IOPadOut30mA u_pad_link_data_4      (.pad (link_data[4]), .c2p (core_link_data[4]));
  sg13g2_IOPadOut30mA u_pad_link_data_5      (.pad (link_data[5]), .c2p (core_link_data[5]));
  sg13g2_IOPadOut30mA u_pad_link_data_6      (.pad (link_data[6]), .c2p (core_link_data[6]));
  sg13g2_IOPadOut30mA u_pad_link_data_7      (.pad (link_data[7]), .c2p (core_link_data[7]));
  sg13g2_IOPadOut30mA u_pad_link_data_8      (.pad (link_data[8]), .c2p (core_link_data[8]));
  sg13g2_IOPadOut30mA u_pad_link_data_9      (.pad (link_data[9]), .c2p (core_link_data[9]));
  sg13g2_IOPadOut30mA u_pad_link_data_10     (.pad (link_data[10]), .c2p (core_link_data[10]));
  sg13g2_IOPadOut30mA u_pad_link_data_11     (.pad (link_data[11]), .c2p (core_link_data[11]));
  sg13g2_IOPadOut30mA u_pad_link_data_12     (.pad (link_data[12]), .c2p (core_link_data[12]));
  sg13g2_IOPadOut30mA u_pad_link_data_13     (.pad (link_data[13]), .c2p (core_link_data[13]));
  sg13g2_IOPadOut30mA u_pad_link_data_14     (.pad (link_data[14]), .c2p (core_link_data[14]));
  sg13g2_IOPadOut30mA u_pad_link_data_15     (.pad (link_data[15]), .c2p (core_link_data[15]));
  sg13g2_IOPadOut30mA u_pad_link_data_16     (.pad (link_data[16]), .c2p (core_link_data[16]));
  sg13g2_IOPadOut30mA u_pad_link_data_17     (.pad (link_data[17]), .c2p (core_link_data[17]));
  sg13g2_IOPadOut30mA u_pad_link_data_18     (.pad (link_data[18]), .c2p (core_link_data[18]));
  sg13g2_IOPadOut30mA u_pad_link_data_19     (.pad (link_data[19]), .c2p (core_link_data[19]));
  sg13g2_IOPadOut30mA u_pad_link_data_20     (.pad (link_data[20]), .c2p (core_link_data[20]));
  sg13g2_IOPadOut30mA u_pad_link_data_21     (.pad (link_data[21]), .c2p (core_link_data[21]));
  sg13g2_IOPadOut30mA u_pad_link_data_22     (.pad (link_data[22]), .c2p (core_link_data[22]));
  sg13g2_IOPadOut30mA u_pad_link_data_23     (.pad (link_data[23]), .c2p (core_link_data[23]));
  sg13g2_IOPadOut30mA u_pad_link_data_24     (.pad (link_data[24]), .c2p (core_link_data[24]));
  sg13g2_IOPadOut30mA u_pad_link_data_25     (.pad (link_data[25]), .c2p (core_link_data[25]));
  sg13g2_IOPadOut30mA u_pad_link_data_26     (.pad (link_data[26]), .c2p (core_link_data[26]));
  sg13g2_IOPadOut30mA u_pad_link_data_27     (.pad (link_data[27]), .c2p (core_link_data[27]));
  sg13g2_IOPadOut30mA u_pad_link_data_28     (.pad (link_data[28]), .c2p (core_link_data[28]));
  sg13g2_IOPadOut30mA u_pad_link_data_29     (.pad (link_data[29]), .c2p (core_link_data[29]));
  sg13g2_IOPadOut30mA u_pad_link_data_30     (.pad (link_data[30]), .c2p (core_link_data[30]));
  sg13g2_IOPadOut30mA u_pad_link_data_31     (.pad (link_data[31]), .c2p (core_link_data[31]));
  sg13g2_IOPadOut30mA u_pad_link_k_0         (.pad (link_k[0]), .c2p (core_link_k[0]));
  sg13g2_IOPadOut30mA u_pad_link_k_1         (.pad (link_k[1]), .c2p (core_link_k[1]));
  sg13g2_IOPadOut30mA u_pad_link_k_2         (.pad (link_k[2]), .c2p (core_link_k[2]));
  sg13g2_IOPadOut30mA u_pad_link_k_3         (.pad (link_k[3]), .c2p (core_link_k[3]));
  sg13g2_IOPadOut30mA u_pad_link_clk_fwd     (.pad (link_clk_fwd), .c2p (core_link_clk_fwd));

  // SUPPLY PADS
  // Supply pins are connected by the flow, so these cells have no RTL nets and are kept by attribute.
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // CORE
  vtx_core u_core (
    .clk_core     (core_clk_core),
    .clk_pix      (core_clk_pix),
    .pix_rgb      (core_pix_rgb),
    .pix_de       (core_pix_de),
    .pix_hsync    (core_pix_hsync),
    .pix_vsync    (core_pix_vsync),
    .clk_link     (core_clk_link),
    .link_credit  (core_link_credit),
    .link_data    (core_link_data),
    .link_k       (core_link_k),
    .link_clk_fwd (core_link_clk_fwd),
    .rst_n        (core_rst_n),
    .test_mode    (core_test_mode),
    .scan_en      (core_scan_en),
    .irq          (core_irq)
  );

endmodule
