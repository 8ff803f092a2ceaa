// Scan chain end at the top, reconnected by the stitching script.
module vtx_scan_tap (
  output logic so
);

  // the chain's last flop replaces the tie on this buffer's input
  sg13g2_buf_1 u_tap (
    .A (1'b0),
    .X (so)
  );

endmodule
