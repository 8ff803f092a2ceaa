lane_tree: the lane's clk_core tree placed by script
====================================================

The lane's own ``clk_core`` tree missed its 1.0 ns share of the insertion
in every run so far (1.066 ns in lane_r1's sign-off, 1.055 to 1.066 ns
flat in chip_r6). This trial took the placement of the committed lane
(lane_s3's flow) through the tree, routing and the final report with the
script of commit 23751de, and read the routed lane at the slow corner
with its SPEF.

Cause
-----

The tree builder splits a gated net in halves until eight registers
remain. Each link FIFO entry has 67 registers behind one
``sg13g2_slgcp_1``, so the builder put four buffer levels below the gate,
and it then balanced the ungated registers to the same arrival::

    u_fifo/g_entry[2].u_gate/u_icg/GCLK   sg13g2_slgcp_1  at=0.594
    clkbuf_0_u_fifo/g_entry[2].entry_clk  sg13g2_buf_8    at=0.744
    clkbuf_1_1_0_...                      sg13g2_buf_8    at=0.882
    clkbuf_3_5_0_...                      sg13g2_buf_8    at=1.023
    clkbuf_4_11__f_...                    sg13g2_buf_8    at=1.149

The cluster size and diameter, the buffer distance, stronger buffers and
level balancing moved the latest register by less than 0.05 ns, or made
it later, at placement.

Fix
---

``flow/vtx_lane/clock_tree.tcl`` places the ``clk_core`` tree before the
builder runs: a leaf buffer per eight registers, a middle stage per eight
leaves, a buffer beside each gate, and one stage from the pin to the
gates. The descriptor gate (198 registers) takes the pin directly, since
its tree has one level more. The ungated registers get the same levels
under two root stages. The builder grows only the ``clk_link`` tree.

The trial gave the clock pins a 0.1 ns input slew in place of their
driving cell. Sign-off's port rule wants sg13g2_buf_4 on every input,
clocks included, so the functional and shift constraints keep it. The
flow's constraints, from which the timing views are written, put a
sg13g2_buf_16 on the clock pins, the cell of each pin's own trunk stage
at the top.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, routed)
     - lane_s3
     - Trial
   * - ``clk_core`` register arrivals (ns)
     - 0.91 to 1.15
     - 0.70 to 0.89
   * - Clock buffers
     - 315, both trees
     - 164 placed, with the ``clk_link`` tree besides
   * - Flow setup slack (ns)
     - +0.57
     - +0.65
   * - Global route overflow
     - 0
     - 0

The trial's figures come from its own session, not from sign-off. The
first full run with the script is chip_r10.
