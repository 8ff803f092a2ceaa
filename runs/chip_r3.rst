chip_r3: the chip routed to GDS, and its first sign-off run
===========================================================

The chip of chip_r2 (stock clock tree, 120 um lane clearance) went
through detailed routing in 20 minutes on four threads and reached GDS::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The antenna repair after global routing inserted diodes for 12 nets, and
the repaired routes were clean. Cell area is 2,511,340 um2 with the
macros, 41% of the core.

.. image:: chip_r3_routed.png

.. image:: chip_r3_congestion.png

The sign-off command then ran every group but function on the routed
chip (the bench does not pass yet). Excerpts::

    PASS  lvs          22 of 22 items passed, 1630 s
    PASS  placement    3 of 3 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    ERROR rtl, structure, equiv, crossings, power, ir:
          final.v:104515: ERROR: Cannot add cell `\u_pad_pix_de_scan' because a
          signal with the same name was already created
    FAIL  parasitics   11 of 23690 loaded nets have no or partial parasitics:
          u_pad_pix_rgb_11_scan, u_pad_pix_vsync_scan, u_pad_pix_de_scan, ...
    FAIL  slack        setup/func/slow_1p08V_125C: -1.0918 ns,
          u_core.u_lane2/rd_bank[3] to u_core.u_lane2/rd_data[34]; 21 of 5010 endpoints
          hold/shift/slow_1p08V_125C: -0.40988 ns,
          u_core.u_pix_fifo.rd_gray[3] to u_core.u_pix_fifo.rd_gray_capture[3]
    FAIL  clocks       slew/func/typ_1p20V_25C: 198.21 ps (at most 150),
          u_core.u_bank6.dout[14]/CLK; 19 of 3702 pins over
    FAIL  electrical   slew/func/slow_1p08V_125C: 99 pins over, worst 4.786 ns;
          capacitance: 87 pins over, worst u_core.u_bank4.dout[46]/Q 440.5 fF
    FAIL  routing      top_layer: 75 nets above Metal5: clk_core on TopMetal2 at
          360.000 105.000 um, ...

What each failure means, and what follows:

- The top's scan stitcher named the buffer at each scan pad and its
  output net alike (``u_pad_pix_de_scan``). A netlist reader takes the two
  as one, so six checks could not read the final netlist and eleven nets
  lost their parasitics. The buffer is now ``..._scan_buffer``; chip_r4
  reruns the chip from the floorplan with that change.
- The setup miss is the crossbar: the lane's ``rd_bank`` register selects
  the bank output at the top and the data returns to the lane's input
  register in the same cycle, about 1.1 ns too long across the field. The
  select is stable for a whole frame, so a copy of it registered at the
  crossbar removes the path from the cycle. That is an RTL change for the
  next round, with its reason from this report.
- The shift hold miss sits on the pixel FIFO's pointer synchronizers,
  which in shift are clocked from one pad through two different trees.
  The flow repairs hold on the func constraints only.
- Clock slew and electrical misses are on the bank output registers,
  whose gated branch and 64-bit output drive the crossbar wires to four
  lanes, and on a few nets that repair did not reach after routing.
- The routing item counts the bond pads: every port's pin is the kit's
  bond pad on TopMetal2. No routed wire is above Metal5 (the router's top
  layer is Metal5). It stands in the pending list with a reason that starts
  with 'tool:'.

The kit's DRC deck (main rules) ran for 63 minutes. Only the density
rules failed, because the chip has no fill or seal ring yet::

    FAIL  drc          3 of 17 items passed, 3784 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
          fail rule/M2Fil.h: 47 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
          coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

Not run here: bench, gate simulation, coverage and mutants (the bench
does not pass yet). chip_r4 reran the chip from the floorplan with the
renamed scan buffers and reached GDS, but the sign-off command was not
run on it before this record.
