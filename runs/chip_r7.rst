chip_r7: sent registered, clock fanout split; chip_r8 fill trial
================================================================

chip_r7 took the chip from synthesis to GDS with the fixes that chip_r5
called for: the lanes' ``sent`` outputs registered at the top before the
frames-sent counter, every clock driver over eight loads cloned in place
(``clock_fanout.tcl``, 9 drivers split), a hold margin of 0.1 ns, and a
fanout limit of 8 in the constraints. It ran the flow's own stages with the
committed configuration in a work folder of its own, and it read
constraints that also held every pin to 0.3 pF, a line dropped again
before its sign-off.

.. list-table:: chip_r6 against chip_r7, sign-off at the slow corner unless stated
   :header-rows: 1

   * - Item
     - chip_r6
     - chip_r7
   * - Setup ``clk_core``
     - -0.730 ns, 7 endpoints (lane ``sent`` into the counter)
     - -0.338 ns, 12 endpoints (part-reset pulse into the writer)
   * - Hold (fast corner)
     - -0.041 ns, 4 SRAM data pins
     - -0.033 ns, 4 SRAM data pins
   * - Setup ``clk_pix``, ``clk_link``
     - +2.52, +7.27 ns
     - +1.80, +7.64 ns
   * - Link outputs against ``clk_link_fwd``
     - setup +1.84 ns, hold +2.41 ns
     - setup +1.60 ns, hold +2.53 ns
   * - Clock slew, typical corner
     - 256 ps at 23 bank output registers
     - 206 ps at 6 link output registers
   * - Fanout over 8
     - 18 pins
     - none
   * - Capacitance over 300 fF
     - 56 pins (chip_r5, Liberty limits)
     - 52 pins
   * - Slew over the limit
     - 9 SRAM input pins
     - 22 pins, worst 2.95 ns on writer nets

The new setup miss runs from ``u_cfg.pulse_active`` through two
``sg13g2_buf_1`` repair buffers that each drive about 200 fF with over
1.1 ns of slew::

     8  185.4071    1.1703    0.9910    6.2336 ^ place10561/X (sg13g2_buf_1)
     3  241.3635    1.5228    1.2430    8.2576 ^ place9961/X (sg13g2_buf_1)
                                       -0.3381   slack (VIOLATED)

The flow's last timing repair works on global-route parasitics, and these
buffers were left small after detailed routing. The same cause gives the
slew misses on the writer's nets. A repair stage on the routed database
with extracted parasitics (resize, then an incremental route) is the next
step; it was not run.

Other checks of chip_r7 as in chip_r6: rtl now passes with the new RTL, LVS is clean (22 of 22 items), power and IR drop pass, and mutants catch 23 of 30. Its DRC on the unfilled GDS had not finished when this record was written.

chip_r8: filler cells, seal ring and fill
-----------------------------------------

The kit's density rules failed on every chip so far. chip_r8 took
chip_r7's routed database before its filler cells, placed
``sg13g2_fill_8``, ``fill_4``, ``fill_2`` and ``fill_1`` (258,715 fillers
in place of about 990,000 of the two smallest), wrote the GDS, and ran
``flow/vtx_chip/seal_fill.py``, which adds the kit's seal ring 32 to 36 um
inside the die edge and a tiled fill outside the cells. The script's own
density reading of the result (6 minutes):

::

    density after fill: global, lowest and highest window, windows out of range
      Activ      37.7 %   29.0 %   46.8 %  none
      GatPoly    20.6 %   13.0 %   35.8 %  none
      Metal1     44.6 %   34.0 %   57.4 %  none
      Metal2     38.7 %   27.8 %   51.3 %  none
      Metal5     51.6 %   41.2 %   53.9 %  none
      TopMetal2  46.3 %   36.7 %   53.4 %  none

With only ``fill_1`` and ``fill_2`` (chip_r6), five 800 um windows of
standard-cell rows stayed under the 25% Activ minimum whatever the fill,
because those fillers hold about 21.5% Activ and no fill may go over a
cell. Sign-off's DRC on the filled chip_r8 GDS (main rules and density, 26 minutes) found nothing: every item passed, and the only markers, 1,156 where a bond pad meets its I/O cell, lie inside the kit's pad cells, which the check does not count.

Not run on chip_r8: timing, LVS, and any check other than DRC.
