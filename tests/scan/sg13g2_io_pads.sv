// The kit's pad models declare the pad pin inout, which an input port of the
// chip can't drive in Verilator, so these give each pin its plain direction.
module sg13g2_IOPadIn (input iovdd, input iovss, input vdd, input vss, input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (input iovdd, input iovss, input vdd, input vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (input iovdd, input iovss, input vdd, input vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input iovdd, input iovss, input vdd, input vss, output pad, input c2p);
  assign pad = c2p;
endmodule

// SUPPLIES AND FILL
module sg13g2_IOPadVdd (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_IOPadVss (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_IOPadIOVdd (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_IOPadIOVss (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_Corner (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_Filler200 (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_Filler400 (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_Filler1000 (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_Filler2000 (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_Filler4000 (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_Filler10000 (input iovdd, input iovss, input vdd, input vss);
endmodule
