Record runs of the new floorplan: lane_r19, chip_r19, eco_r3 and eco_r4
=======================================================================

Commit 54cc45d hard-blocks the gap between the two pairs of each bank
column (trial p8, ``place_trials.rst``). It moves the chip's figures, so the
record had to be written again, and ``signoff`` writes it only in a run
without the release bars ("CI and releases compare figures with the
record; write it in a run of your own"). A ``make signoff RELEASE=1
RECORD=1`` run of 54cc45d on a fresh clone with an empty build folder and
an empty ``HOME`` built the lane and both chips from the committed files,
and its three sign-off runs stopped at that message. Each level was then
signed off in the same clone and build with ``signoff run -j 8 --record``:

.. code-block:: text

    lane_r19  vtx_lane      SIGNOFF PASS: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    chip_r19  vtx_chip      SIGNOFF PASS: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    eco_r3    vtx_chip_eco  SIGNOFF FAIL: 29 passed; failed: electrical; not applicable: lock, rebuilt, faults, record
    eco_r4    vtx_chip_eco  SIGNOFF PASS: 30 passed; not applicable: lock, rebuilt, faults, record

eco_r3 failed the capacitance limit on one pin: the new flop
``u_core.u_sched.u_desc.desc_header[89]`` drove 609.3 fF against 600 fF at
the slow corner, in both modes. The ECO script saw the net over its limit
on its own extraction in two rounds, but its rounds buffered only start
nets and left new nets to ``repair_design``, which judges by the global
route and did not touch it. From 3a5fa4f a new net that a round left over
its limit is buffered in the next round. eco_r4 is the ECO flow and
sign-off of 3a5fa4f in the same build; the frozen chip's stages were kept,
since none of their inputs changed.

The release bars were not applied to any of these runs, and no
``make signoff RELEASE=1`` run of 3a5fa4f has been made. The lane is the
same layout as lane_r18: its figures equal release 1.0's, and
``runs/signoff.csv`` did not change for it.

.. image:: chip_r19_routed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - chip_r18 (release 1.0)
     - chip_r19
     - eco_r2 (release 1.0)
     - eco_r4
   * - setup, func, slow
     - +0.214 ns
     - +0.117 ns
     - +0.215 ns
     - +0.117 ns
   * - hold, func, fast
     - +0.100 ns
     - +0.100 ns
     - +0.100 ns
     - +0.097 ns
   * - setup, shift, slow
     - +7.287 ns
     - +7.265 ns
     - +7.276 ns
     - +7.265 ns
   * - hold, shift, fast
     - +0.100 ns
     - +0.100 ns
     - +0.087 ns
     - +0.094 ns
   * - clock slew, typical
     - 120.8 ps
     - 130.0 ps
     - 121.6 ps
     - 130.0 ps
   * - IR drop, VDD and VSS
     - 0.514%, 0.474%
     - 0.514%, 0.474%
     - 0.524%, 0.482%
     - 0.521%, 0.481%
   * - power, workload
     - 143.95 mW
     - 144.09 mW
     - 144.44 mW
     - 144.63 mW
   * - cell area
     - 462,111 um2
     - 462,893 um2
     - 468,155 um2
     - 468,935 um2
   * - wire length (sign-off)
     - 3.011 m
     - 3.003 m
     - 3.081 m
     - 3.089 m
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.7%, 97.3%
     - 98.7%, 97.3%
     - 98.7%, 97.1%
     - 98.7%, 97.1%

From the chip flow's own reports (``6_routes.rpt``, ``6_timing_*``):

.. list-table::
   :header-rows: 1

   * - Figure
     - chip_r18
     - chip_r19
   * - detoured nets (over 2.5 times the pin box and over 200 um)
     - 62
     - 51
   * - signal and clock wire
     - 3.024 m
     - 3.015 m
   * - longest chain of buffers, longest string of single-load buffers
     - 12, 5
     - 11, 3
   * - ``clk_link`` setup (slow) and hold (fast)
     - +7.417 ns, +0.136 ns
     - +7.475 ns, +0.137 ns
   * - ``clk_pix`` setup (slow) and hold (fast)
     - +2.302 ns, +0.109 ns
     - +2.424 ns, +0.110 ns

The worst setup path is, as on chip_r18, bank 7's read: from the SRAM's
``A_DOUT`` to its read register. Its data wire from the pin to the register
is 0.13 ns longer than on chip_r18 (0.77 against 0.64 ns) and the
register's clock 0.07 ns earlier, so the slack fell from +0.214 to
+0.117 ns. The 51 detoured nets left all have a pin in a channel of the
centre column: round bank 4 (its read data and the logic that placement
puts in the channel of banks 4 and 5) and round bank 7 (the writer's cells
in the channel of banks 6 and 7 and the pixel FIFO above bank 7); none has
a pin in the gaps.

Own checks
----------

``tests/own_checks.sh`` on chip_r19 in the same build: 10 passed, 0 failed.
Flat timing (both netlists with their SPEF): setup +0.117 ns (func) and
+3.612 ns (shift, a lane path) at slow, hold +0.100 ns (func) and
+0.090 ns (shift, the same path inside lane 0 as on chip_r18) at fast.
``clk_core`` insertion 2.481 ns (2.605 ns with the 5% derate), skew
0.463 ns over 6,372 registers (0.487 ns with the derate), each lane's own
tree 0.851 ns, every SRAM clock within its 0.3 ns lead. IR sum 0.526%
(VDD) and 0.466% (VSS); current density at most 0.681 of the limit (chip,
Via4) and 0.381 (lane, Via1). Pad list, routed layers (24,298 signal nets
on Metal5 or below), the scan flush of the lane's 4 chains and the
chip's 25 (two spare inputs tied off) and the four-state runs passed.

``tests/own_checks.sh eco`` on eco_r4: 7 passed, 0 failed. Flat timing:
setup +0.117 ns (func) and +3.612 ns (shift) at slow, hold +0.097 ns
(func) and +0.090 ns (shift) at fast. ``clk_core`` insertion 2.577 ns
(2.706 ns with the derate), skew 0.559 ns over 6,416 registers (0.587 ns
with the derate), against 0.463 ns on chip_r19: the earliest register is a
bank read register at 2.018 ns and the latest a top register at 2.577 ns;
why the ECO's tree widened the spread by 0.1 ns was not looked into. IR sum
0.533% (VDD) and 0.473% (VSS); current density at most 0.691 of the limit
(Via4). Pad list, routed layers, the scan flush of the chip's 26 chains
(chain 22 is the ECO's; one spare input tied off) and the four-state runs
passed.

The ECO's frozen check found no change in ports, outline, pins, pin
order, placement, clock tree or the four top layers; its goals read 396
cells added and none moved, resized or removed. Its mutant survivors are
10 and 21, as on eco_r2.
