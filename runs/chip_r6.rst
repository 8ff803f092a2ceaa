chip_r6: chip_r5 with the trunk nets named apart
===============================================

chip_r6 reran chip_r5 from the clock tree on, with the trunk and SRAM
clock nets named apart from their buffers (flow of commit 1ca5283, whose
constraints it read before their fanout and load lines were added). It is
the first chip database since chip_r3 that every check reads, and the first
with LVS and the kit's DRC on the trunk. Sign-off ran the whole command
with ``--record``.

.. image:: chip_r6_routed.png

The flow ran as in chip_r5: no global-route overflow, no router or
antenna violation. The ``clk_core`` tree below (``cts_slow_clk_core_layout``
from the flow's reports) shows the trunk along the south channel and up the
spine, and the region trees under their taps.

.. image:: chip_r6_clk_core.png

Sign-off
--------

Passed: lock, design, size, structure, equiv, crossings (with the lane-edge
entries), placement, antenna, parasitics, grid, coverage, corners,
constrained, exceptions, sdc, macros, power, ir and LVS (22 of 22 items, the
lane checked by its own run).

Failed or open:

- slack: setup -0.730 ns at the slow corner on 7 endpoints (the lanes'
  ``sent`` outputs into the frames-sent counter), hold -0.056 ns on 2 to 4
  SRAM data pins in both modes.
- electrical: SRAM address and read-enable pins over their 0.595 ns slew
  limit (9 pins, worst 0.91 ns), clock drivers with 16 or 32 loads, and
  pins over 300 fF. The run read constraints with a 0.3 pF limit on every
  pin, which was added after the flow had run and dropped again, so its
  capacitance count (301 pins) mostly reflects that limit; chip_r5 under the
  Liberty limits had 56.
- clocks: 256 ps of clock slew at 23 bank output register pins (typical
  corner, limit 150 ps).
- routing: the bond pads' TopMetal2 pins count as nets above Metal5. The
  own check ``tests/routing/wire_layers.tcl`` found every routed wire and via
  of the 24,061 routed signal nets on Metal5 or below.
- gatesim: every run stops at about 11 ns on the pixel FIFO's Gray-pointer
  assertion, before the reset has acted.
- rtl: 16 frames-sent registers differ, because the run compared the
  layout with chip_r7's RTL, which was already in the working tree. chip_r5
  passed rtl with the same RTL as this layout.
- mutants: 23 of 30 caught (77%, 85% needed).
- bench: 16 of 18 items; the two failures are the pending rows of runs that
  now pass.

Own checks (``tests/timing``, ``tests/power``, ``tests/pads``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func slow
     - setup -0.662 ns (7), hold -0.056 ns (2)
   * - Flat timing, func fast
     - setup +2.099 ns, hold -0.041 ns (4)
   * - Flat timing, shift slow and fast
     - setup +3.584 and +6.714 ns, hold -0.056 and -0.041 ns
   * - ``clk_core`` insertion, pad to every register of both levels
     - 2.630 ns (limit 3.5), 2.761 ns with the 5% derate
   * - ``clk_core`` skew over 6,368 registers
     - 0.503 ns (limit 0.6), 0.528 ns with the derate
   * - Each lane's own tree
     - 1.055 to 1.066 ns against its 1.0 ns share (missed)
   * - SRAM clock lead over the bank output registers
     - at most 0.254 ns (limit 0.3)
   * - IR sum over both levels
     - VDD 0.549%, VSS 0.490% (limit 3%)
   * - Current density
     - at most 0.70 of the LEF limit (Via4) on the chip, 0.39 on the lane
   * - Pad list
     - 91 pads in the planned order, every supply pad between fillers

The lane's share is missed because one trunk stage drives two lane clock
pins through 150 ps of slew, and the lane's tree has four levels below its
clock gates. A driver per lane pin, or one level fewer inside the lane, is
the next step.
