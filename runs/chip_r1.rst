chip_r1: first placement of the whole chip, and the link FIFO depth
====================================================================

The top went through synthesis, floorplan, scan replacement, global
placement with chain stitching, resizing and detailed placement in about
13 minutes on four threads (commit with the serial lane ``clk_link``
chains). The lanes are the routed views of lane_r1.

.. image:: chip_r1_placed.png

Cell counts
-----------

Counts are of the synthesized netlists without the ABC buffers, which the
flow removes at floorplan.

================  =======  =======  =======
Depth             4        8        16
================  =======  =======  =======
one lane          3,470    4,475    6,301
four lanes        13,880   17,900   25,204
top (own cells)   15,050   15,050   15,050
whole chip        28,930   32,950   40,254
================  =======  =======  =======

Depth 8 comes nearest 32,000 cells, so ``LINK_FIFO_DEPTH`` stays at its
default of 8. One FIFO entry costs about 265 cells, not the 150 of the
plan. The top's own logic is 15,050 cells (3,702 flops), 37% over the
11,000 of the plan and within the limit of 22,000. The scheduler's bank
table (container count, word count and line per bank) and the pixel FIFO
storage (16 entries of 68 bits) are most of the difference.

Scan
----

Stitching first stopped with FLW-0915. The top needs twelve chains
(2,456 ``clk_core``, 1,208 ``clk_pix`` and 38 ``clk_link`` flops) and had
eleven pads. The lanes' 45-flop ``clk_link`` chains now run in series as
chip chain 3, and chains 7, 11 and 15 joined the top::

    [INFO FLW-0914] clk_core has 2456 flops, in 7 chains
    [INFO FLW-0914] clk_link has 38 flops, in 1 chains
    [INFO FLW-0914] clk_pix has 1208 flops, in 4 chains

The longest top chain holds 351 flops.

Placed timing
-------------

Slow corner, placement parasitics, ideal clocks, func constraints:

==============  ========  ========================================================
Clock           WNS (ns)  Worst endpoint
==============  ========  ========================================================
``clk_core``    +0.82     ``u_sched.ev_reissue[1]``
``clk_pix``     +0.54     ``u_pix_capture.de`` from the ``pix_de`` pad
``clk_link``    +6.85     ``u_link_out.link_k[3]``
==============  ========  ========================================================

With ideal clocks the forwarded clock misses its own inverter and output
pad, so every link output reads about -3.5 ns (TNS -102.85 ns). With the
clocks propagated through the pads and the inverter, before any tree, the
same outputs read +0.91 ns of setup (``link_data[13]``) and +2.79 ns of
hold (``link_k[3]``). The window holds only if the clock tree keeps the 36
output registers and the inverter on one leaf level, which is the next
run's job.

Utilization is 40% of the core with the macros. The floorplan check
passed 15 of 15 items, and the early sign-off run on this database gave
PARTIAL with lock, sdc, constrained and exceptions passing.

Not checked here: global routing of the spine and the lane channels, the
clock trees, hold, IR drop.
