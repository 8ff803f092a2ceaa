chip_r11: the banks' read-register trees placed by script
=========================================================

chip_r11 took chip_r10's placement through a new clock tree, routing and
the final report with the flow of commit ca52e99, which places each bank's
read-register tree by script: the gate at its 64 registers' middle, a
buffer beside it and a leaf buffer per eight registers. It was read by the
sign-off timing groups only (no DRC, LVS or function checks) and by the
flat timing check. Its RTL still has the part-reset fault that chip_r10's
scan flush found.

.. list-table:: chip_r10 against chip_r11, slow corner unless stated
   :header-rows: 1

   * - Item
     - chip_r10
     - chip_r11
   * - Bank read registers, flat arrival (ns)
     - 2.26 to 2.83
     - 2.14 to 2.42
   * - ``clk_core`` insertion, flat
     - 2.83 ns
     - 2.53 ns
   * - ``clk_core`` skew, flat (limit 0.6)
     - 0.71 ns
     - 0.41 ns
   * - SRAM clock lead over the bank registers (limit 0.3)
     - up to 0.43 ns (bank 5)
     - -0.16 to +0.20 ns
   * - Setup ``clk_core``
     - -0.139 ns
     - +0.026 ns
   * - Hold (fast corner)
     - +0.010 ns
     - -0.041 ns, 4 SRAM data pins of bank 5
   * - Clock slew, typical corner
     - 227 ps at 12 bank output registers
     - 175 ps at 8 link output registers
   * - Capacitance and slew misses
     - 49 and 30 pins
     - 44 and 41 pins

The skew and the SRAM lead now meet the requirements. Bank 5's registers
came earlier than its SRAM clock, so the writer's data into that SRAM
lost hold margin (-0.053 ns at the slow corner, -0.041 ns at the fast
one). The hold and electrical misses are left to a repair stage on the
routed database, which is not in the flow yet.
