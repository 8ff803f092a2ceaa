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
