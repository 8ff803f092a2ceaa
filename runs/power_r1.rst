power_r1: power and IR drop of lane_r1 and chip_r4
==================================================

The sign-off command's power and ir groups ran alone on the routed lane
of lane_r1 and on the routed chip of chip_r4 (the chip_r3 flow with the
scan pad buffers renamed), with the activity of the bench's workload
run. Both groups passed their items at both levels, and their rows left
the pending list::

    vtx_lane  drop/VDD pass 0.04875 % (at most 1), 0.585 mV at input32
    vtx_lane  drop/VSS pass 0.042833 % (at most 1), 0.514 mV
    vtx_lane  power_mw = 2.83
    vtx_chip  drop/VDD pass 0.57108 % (at most 2), 6.85 mV at clkbuf_1_1_0_u_core.link_clock
    vtx_chip  drop/VSS pass 0.53817 % (at most 2), 6.46 mV
    vtx_chip  power_mw = 147.29

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (chip_r4)
     - Lane (lane_r1)
     - Sum
     - Limit
   * - VDD
     - 0.571%
     - 0.049%
     - 0.620%
     - 3%
   * - VSS
     - 0.538%
     - 0.043%
     - 0.581%
     - 3%

Caveats from the reports:

- At the top, the lanes' power is only what their Liberty views state,
  so the chip's power and drop are estimates.
- The activity comes from a run without cell delays, so glitch power is
  left out. The pads' own current is left out, and IOVDD and IOVSS are
  not analysed because they feed no logic cell or macro.
- The supplies are ideal at the pads' pin shapes on TopMetal2 (top) and
  at the lane's TopMetal1 pins.

Not done: the own script that sums the two levels' drops and the current
density check against the technology LEF are not in the repository yet,
and neither level has been rerun since (the lane was rebuilt with its
fixed shift constraint and the chip carries the registered crossbar
select in its RTL).
