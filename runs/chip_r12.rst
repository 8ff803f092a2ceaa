chip_r12: the frozen RTL from synthesis to the filled GDS
=========================================================

chip_r12 built the chip from commit 4d13dd8 (the frozen RTL, with the
part-reset requests masked in test mode) and the flow of commit ca52e99,
with lane_r10's views, from synthesis to the filled GDS in a work folder
of its own, and was signed off with the bench of commit a9e41e0. Sign-off
gave 25 checks passed, among them DRC (density included), LVS, gate-level
simulation (22 of 22 runs), mutants (28 of 30, control 19 of 20),
coverage (98.7% of lines, 97.0% of branches), IR drop (0.52%) and the
lane's level. It failed on antenna, slack and record, with routing (the
'tool:' row), clocks and electrical open.

The scan flush now returns the pattern on every stitched chain, with the
chains taken from the stitch::

    25 passed, 0 failed, 2 unused spares

.. list-table:: chip_r11 against chip_r12, slow corner unless stated
   :header-rows: 1

   * - Item
     - chip_r11
     - chip_r12
   * - Setup ``clk_core``
     - +0.026 ns
     - -0.006 ns, 2 endpoints (bank 7's SRAM output into its read registers)
   * - Hold
     - -0.053 ns, 4 SRAM data pins of bank 5
     - -0.164 ns (slow), -0.097 ns (fast), SRAM data pins of bank 4
   * - ``clk_core`` skew, flat (limit 0.6)
     - 0.41 ns
     - 0.61 ns
   * - SRAM clock lead (limit 0.3)
     - -0.16 to +0.20 ns
     - up to 0.42 ns (bank 6)
   * - Clock slew, typical corner
     - 175 ps at 8 link output registers
     - 385 ps at 16 bank read registers
   * - Capacitance and slew misses
     - 44 and 41 pins
     - 60 and 31 pins
   * - Antenna
     - not run
     - 1 net, ``clk_link``'s leaf to the link output registers (ratio 375 on Metal2, limit 200)
   * - Each lane's own tree
     - 0.84 ns
     - 0.84 ns

The banks' placed trees did not hold on this placement. The placer put a
few of banks 6 and 7's read registers 500 to 1,000 um from their bank,
near the crossbar, and the even split by position then gave one leaf
buffer registers spread over 550 um::

    clkleaf_u_bank6_0   at 1507 1364  loads 8  x 1314..1866  y 1202..1776
    clkleaf_u_bank6_4   at 1425 2245  loads 8  x 1337..1470  y 2241..2245

That leaf's slew (385 ps) makes those registers late, which raises the
skew and bank 6's SRAM lead. The split must keep such registers on leaves
of their own. The hold misses are at SRAM data pins again, where the
registers' clock moved against the SRAM's.

The flow's detailed route left the one antenna violation on a clock net
(``[INFO ANT-0002] Found 1 net violations.``), which sign-off counts.
