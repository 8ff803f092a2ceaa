chip_r10: both levels with the lane's placed clock tree
=======================================================

chip_r10 rebuilt the lane and then the chip from synthesis to the filled
GDS with commit 3c1a3a5 (the lane's ``clk_core`` tree placed by script, a
trunk stage per lane clock pin), in work folders of its own. The lane was
built with a 0.1 ns input slew on its clock pins. Commit 299e3a6 then put
the buf_4 of the port rule back on them in the sign-off constraints and a
buf_16 in the flow's, so a rebuild of the lane from that commit can differ
from this one by that much. Both levels were then signed off
(``lane_r10``, ``chip_r10``) and read by the own checks. The function
checks of this sign-off read a testbench that was being extended at the
time, so their figures (gate-level simulation passed, mutants 28 of 30)
are not those of any commit and are not used below.

This is the first full run with the larger fillers, the seal ring and the
tiled fill in the flow. The kit's deck found nothing on the filled GDS,
density rules included, and LVS is clean.

.. list-table:: chip_r7 against chip_r10, sign-off at the slow corner unless stated
   :header-rows: 1

   * - Item
     - chip_r7
     - chip_r10
   * - Setup ``clk_core``
     - -0.338 ns, 12 endpoints
     - -0.139 ns, 3 endpoints (pixel FIFO read pointer into the writer)
   * - Hold (fast corner)
     - -0.033 ns, 4 SRAM data pins
     - +0.010 ns
   * - Setup ``clk_pix``, ``clk_link``
     - +1.80, +7.64 ns
     - +1.85, +7.29 ns
   * - Link outputs against ``clk_link_fwd``
     - setup +1.60 ns, hold +2.53 ns
     - setup +1.65 ns, hold +2.54 ns (slow) and +2.84 ns (fast)
   * - Clock slew, typical corner
     - 206 ps at 6 link output registers
     - 227 ps at 12 bank output registers
   * - Capacitance over the Liberty limit
     - 52 pins
     - 49 pins, worst 429 fF on bank 4's output registers
   * - Slew over the limit
     - 22 pins
     - 30 pins, worst 3.08 ns into the writer's entry registers
   * - DRC
     - density rules (unfilled)
     - clean, with fill
   * - Each lane's own ``clk_core`` tree (``tests/timing``)
     - 1.055 to 1.066 ns
     - 0.843 ns (limit 1.0)
   * - ``clk_core`` insertion, flat
     - 2.63 ns (chip_r6)
     - 2.83 ns (limit 3.5)
   * - ``clk_core`` skew, flat
     - 0.50 ns (chip_r6)
     - 0.71 ns (limit 0.6, missed)

The lane's placed tree brought its own registers to 0.70 to 0.89 ns
(lane sign-off: setup +0.625 ns, hold +0.065 ns, mean clock arrival
0.94 ns with the buf_4 on the pin), and the lane passed every other check
but mutants and gate-level simulation.

The flat skew grew because the banks' output registers now bound it.
The tree builder gave the 64 read registers of banks 5 and 6 three levels
below their clock gate and the others two::

    func slow clk_core bank registers 511 min 2.2641 max 2.8306 skew 0.5665
    func slow clk_core top registers 1985 min 2.1191 max 2.5850 skew 0.4659
    func slow clk_core lane registers 3876 min 2.1850 max 2.3808 skew 0.1959
    func slow clk_core sram u_core.u_bank5.u_sram.u_macro/A_CLK ... lead 0.2887 to 0.4313 ... FAIL

Bank 5's SRAM clock therefore also leads its registers by up to 0.43 ns.
The next run places each bank's read-register tree by script, as in the
lane.

The remaining setup, slew and capacitance misses are of one kind: small
gates and repair buffers that drive long routed wires, for example::

     1   74.8149    1.1404    0.9534    1.9742 ^ _13512_/Y (sg13g2_o21ai_1)
     4   51.4712    1.0234    0.8572    4.5619 ^ _23569_/Y (sg13g2_nor3_1)

They need a repair stage on the routed database.

The own checks on this run: IR sum VDD 0.529% and VSS 0.469%, current
density at most 0.78 of the LEF limit (chip, Via1) and 0.38 (lane), flat
hold +0.010 ns, routed layers, pad list and the four-state runs pass. The chip
scan flush failed on four of 27 chains (11, 16, 20 and 22); its cause is
not known at this record.

The lane of this run was signed off again at commit a9e41e0, with the
bench that catches 26 of its 30 mutants, and gave SIGNOFF PASS with every
check (its figures are recorded in ``runs/signoff.csv``).
