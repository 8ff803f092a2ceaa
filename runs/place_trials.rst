Placement trials: logic in the bank channels and strings of buffers
=====================================================================

Two findings on chip_r15 were traced to their cause on a rebuild of its
flow (chip_r16's database, commit d11fc2e) and tried against it up to
global route. The trials ran in a separate build folder from the
flow's own global placement result (``3_3_place_gp.odb``), with the
flow's settings otherwise unchanged.

Logic in the bank channels
--------------------------

The routed chip has 65 signal nets that run over 2.5 times the half
perimeter of their pins and over 200 um (``reports/6_routes.rpt``). Every
one of them has a pin in the pin channel of the centre column, between
banks 4 and 5 or between banks 6 and 7. Fourteen are bank read data
(``bank_dout``) that must leave the channel at one of its ends, because no
signal layer crosses an SRAM upright. The rest belong to logic that
placement put in those channels although it has nothing to do with the
banks there:

.. list-table:: cells in each channel after placement (chip_r16's flow)
   :header-rows: 1

   * - Channel
     - Bank wrapper cells
     - Other cells
     - Other units
   * - banks 0 and 1
     - 680
     - 10
     - none named
   * - banks 2 and 3
     - 743
     - 162
     - status
   * - banks 4 and 5
     - 704
     - 448
     - scheduler, configuration, writer, unnamed gates, cells of banks 6
       and 7
   * - banks 6 and 7
     - 660
     - 172
     - writer, pixel FIFO entries

The placer treats the channel rows as free area, and the scheduler,
configuration and writer have their weighted centres over the macro
field, where the channels are the only rows. Their nets then leave the
channel at its ends and run round the SRAM rows. The pixel FIFO entries
(``pf_entry``) between banks 6 and 7, for example, run 0.8 to 1.1 mm for a
pin box of 0.3 to 0.4 mm.

.. list-table:: trials
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - p1
     - an exclusive region over each channel for the cells of its two bank
       wrappers (named cells by instance name, unnamed gates by the unit
       of most of their neighbours)
     - global placement diverged (GPL-0305): the placer counted the whole
       core's fixed area into each region, which gave each region a
       negative free area
   * - p2
     - after global placement, the wrapper cells held in place, the
       channels blocked, and a second placement from the present
       positions without routability mode; gain-based buffering of every
       net at resizing
     - channels held wrapper cells only and half-perimeter wire rose 5%,
       but global route overflowed (538, Metal2 to Metal5), with 66% more
       routing demand
   * - p3
     - as p2, with the second placement in routability mode, and only the
       placement buffer trees four or more deep rebuilt as balanced trees
     - no overflow, 7% more routing demand, half-perimeter wire +4.3%;
       setup at global route -0.311 ns against -0.005 ns, and the global
       route stage's setup repair strung 56 ``sg13g2_buf_1`` on a link
       output path
   * - p4
     - as p3 without the tree rebuild, and only the two channels of the
       centre column blocked
     - no overflow, 2.8% more routing demand, setup at global route
       -0.046 ns. Detailed routed: 58 detoured nets against 57 on the same
       stage of chip_r16's flow, and 3.102 m of wire against 3.021 m. The
       cells moved out went partly into the channel between banks 0 and 1
       (9 detoured nets there, none before), and 28 detoured nets still
       had a pin between banks 6 and 7, most of them nets of bank 7's
       wrapper, the writer's write data and buffers on them

None of the trials reduced the detours, so the flow keeps its placement.
The trials show that the detours follow from the channels themselves: a
net with one pin in a channel and others beyond the SRAM rows leaves by a
channel end whichever unit its cells belong to, and clearing two channels
moved the same nets to a third. The fix lies in the floorplan (where the
crossbar and the writer's bank ports meet the channels) and has not been
tried. The repair stage's judgment of these nets by placement is
unchanged.

Strings of buffers
------------------

The string of twenty ``sg13g2_buf_1`` on the path to
``wr_done_container[11]`` is not a fanout tree. It lies within 25 um,
between a NOR4 (``_26334_``) and one off-path load (``_26376_/B``), and
each buffer drives only the next. The cells are named ``rebuffer*`` and
first appear in the routed database, so they come from the setup repair
of the routed-chip repair stage. That repair runs without buffer removal
(GRT-0703 stops it in an incremental global-route session), and in pass
after pass it put a new isolating buffer in front of the same load.

.. code-block:: text

    rebuffer14406 (1591,502) 1 load: rebuffer14405/A
    ...
    rebuffer14387 (1608,506) 1 load: _26376_/B
    driver sg13g2_nor4_2, loads rebuffer14406/A _26335_/A

The repair stage now cuts every run of single-load repair buffers back
to its first buffer after each setup repair, by moving the last buffer's
loads onto the first buffer's output through the database
(``collapse_buffer_strings`` in ``flow/vtx_chip/route_common.tcl``). On a
copy of chip_r16's repaired database this removed 22 buffers. Global
route took the change without GRT-0703, and detailed route ended with no
violation.

Placement builds other chains: repair meets the fanout limit of 8 by
walking each net's Steiner tree, so a net with about 80 loads gets a
ladder of buffers that each take seven loads and drive the next. Gain-based
buffering (p2) and a balanced tree by script (p3) both removed these
ladders, at the cost shown above.

.. list-table:: buffer chains (``flow/vtx_chip/report_routes.py``)
   :header-rows: 1

   * - Database
     - Longest string of single-load buffers
     - Longest chain of buffers each driving the next
   * - chip_r16 flow, final
     - 20 (``rebuffer*``, the one above)
     - 20
   * - same, repaired database with strings cut back
     - 3
     - 12 (a fanout ladder of ``fanout*`` and ``place*`` buffers)

Not done: only p4 was routed, and its route repair was stopped so that
the sign-off run of chip_r16 had the machine. No trial was signed off.
The fanout ladders stay in the flow.

Floorplan trials on chip_r18's flow
-----------------------------------

The detoured nets of chip_r18 were traced on its routed database
(``6_final.odb`` of the release run of 60cc71d) and three floorplan
changes were tried from its synthesized netlist, in a separate build
folder, up to global route. The trials' scripts were not kept in the
flow.

Of the 62 detoured nets, every one has a pin in a channel of the centre
column, and they fall in two groups:

.. list-table:: detoured nets of chip_r18 by where their pins lie
   :header-rows: 1

   * - Pins
     - Nets
     - Examples
   * - channel of banks 4 and 5, and under bank 4 (between the lane
       cluster and the column)
     - 32
     - bank 4's read data (``bank_dout[276]`` to ``[287]``, 1.25 to
       1.32 mm over a pin box of 0.48 to 0.52 mm), placement buffers and
       unnamed gates in the channel that drive the configuration and
       scheduler logic under bank 4, the writer's ``wr_en[4]``
   * - channel of banks 6 and 7, and above bank 7 or in the gap between
       the pairs
     - 30
     - pixel FIFO entries (``pf_entry``) and ``entry_first`` from the
       writer cells in the channel to the FIFO above bank 7; read data
       of banks 6 and 7 through placement buffers that the legalizer put
       in the gap between the pairs, which a route reaches only round a
       row

The centre column stands between the writer and pixel FIFO at the north
edge and the crossbar under it, and every bank has nets to both. Bank 4
faces its channel, away from the crossbar that reads it; bank 7 faces
its channel, away from the writer that feeds it. A net from a channel to
logic one row away leaves at a channel end and comes back round the row:
about 1.2 mm of route for a pin box of 0.3 to 0.5 mm.

.. list-table:: floorplan trials (up to global route)
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - p5
     - centre column re-ordered so that its outer rows face out: bank 4
       R0 with its pins down to the crossbar, bank 7 MX with its pins up
       to the writer, banks 5 (MX) and 6 (R0) facing one shared channel;
       the gaps beside the two pin-less pairs hard-blocked; the lane
       cluster's clearance 180 um instead of 120, so the column's top
       stays where it was; clock taps regrouped (bank 4 alone, banks 5
       and 6, bank 7 alone; a register region for the channel)
     - the one channel of the column drew 737 unnamed gates and 195 pixel
       FIFO cells besides the named cells of the wrappers of banks 5 and
       6 (chip_r18's two channels in the column held 528 and 229 unnamed
       gates and no pixel FIFO cell; a channel of the south-west column,
       which holds only its two wrappers, about 150). Global route did
       not converge: after 25
       rounds 65 cells of its grid still overflowed (81 tracks), all at
       the two ends of that channel (x 1,300 and 2,070 um, y 2,000 to
       2,100 um). Stopped.
   * - p6
     - p5, with the registers of the writer, pixel FIFO and pixel capture
       (1,466 cells) held by a region over the strip above the column,
       the whole width of the core, released after global placement
       (the legalizer admits no other group's cell into a region, so
       the clock tree's buffers for those registers failed to legalize,
       DPL-0036, until it was released)
     - the channel held 371 unnamed gates, and 53 cells of bank 7's
       wrapper: its read registers, whose loads are in the crossbar,
       sat in the channel one row under its pins. The pixel FIFO spread
       along the whole north strip, and the clock arrivals at the
       registers spread 0.97 ns after the tree on placement parasitics
       (0.44 ns for chip_r18 by the same measure), the north taps 0.5 ns
       behind the rest. Global route overflowed again at both ends of
       the channel (81 grid cells, 99 tracks, after 15 rounds). Stopped.
   * - p7
     - p6 with the region only as wide as the column and the spine on
       either side (305,405 um2)
     - global placement diverged (GPL-0305): the placer counted
       530,275 um2 of fixed area into the region, as it did into the
       wider one of p6, so its free area was negative

Result: with four banks in one column between the write side and the
read side, each bank has nets to both, and a row can face only one of
them. p5 turned bank 4 and bank 7 to their readers and writers, but put
the other side's nets of those banks, and the inner banks' nets to both
sides, through the one channel, whose ends then overflowed. The
detours come from the stacking of the centre column between the writer
and the crossbar, not from the order of its rows. A floorplan that opens
every bank's pin edge to a route towards both (for example the writer
and the crossbar on the same side of the field, or a field of one row
of banks per pin channel) was not tried: it changes the plan's layout of
the field and the clock trunk, and needs a full run of the chip and the
late change.

Measures: cells in each channel from ``3_place.odb``; clock arrivals at
the top's ``clk_core`` registers from ``4_cts.odb`` with placement
parasitics at the slow corner, relative to the ``clk_core`` pad; global
route from the flow's congestion reports. None of the trials was
detailed-routed, so they give no detour count, wire length or setup.

Trial p8: the gaps between the pairs hard-blocked
--------------------------------------------------

Thirteen of chip_r18's detoured nets (after detailed route, before the
route repair: 57) have a pin in the 40 um gap between the two pairs of the
centre column, a placement buffer that the legalizer put there on the read
data of banks 6 and 7. The gap lies between two pin-less row edges and is
open only at its ends, so the soft blockage over it became a hard one in
both columns (``floorplan.tcl``), and the flow was otherwise unchanged.

.. list-table:: p8 against chip_r18's flow, after detailed route and before
   the route repair
   :header-rows: 1

   * - Figure
     - chip_r18
     - p8
   * - global route wire (um), overflow
     - 3,546,964, none
     - 3,539,649, none
   * - detoured nets
     - 57
     - 46
   * - of them round bank 4 (channel of banks 4 and 5, and under bank 4)
     - 26
     - 28
   * - of them round bank 7 (channel of banks 6 and 7, above bank 7, or
       the gap)
     - 28 (13 with a pin in the gap)
     - 14 (none in the gap)
   * - of them at both
     - 3
     - 4
   * - signal and clock wire (m)
     - 3.021
     - 3.018

The change went into the flow (54cc45d). After the route repair, chip_r19
has 51 detoured nets against chip_r18's 62, 3.015 m of signal and clock
wire against 3.024 m, and sign-off setup +0.117 ns against +0.214 ns; the
worst path is bank 7's read on both (``chip_r19.rst``).
