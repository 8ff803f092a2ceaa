Fanout ladders: balanced trees before placement repair (trial l1)
==================================================================

Release 1.1's chip (chip_r20) meets the fanout limit of 8 on its large
nets with ladders of buffers, each taking seven loads and driving the
next. The longest, 11 buffers, is the one that the flow's route report
(``6_routes.rpt``, ``flow/vtx_chip/report_routes.py``) names as the
longest buffer chain. We traced the ladders to the placement stage and
changed the flow so that these nets get balanced trees before repair.
Trial l1 ran the changed place stage and the clock and global route stages
after it, in a copy of release 1.1's build folder.

Cause
-----

The ladders are all in place when global placement ends
(``3_3_place_gp.odb``), apart from the scan enable's, which stage 3_4
builds. Timing-driven global placement keeps its resizer changes (``keep
resizer changes at: 1``). In each of its two timing passes it runs
``repair_design`` and then rebuffers every net it has buffered:

.. code-block:: text

    [INFO RSZ-0035] Found 326 fanout violations.
    [INFO RSZ-0038] Inserted 3936 buffers in 1081 nets.
        final |     -0.6% |    3936 |     3269 |         0

Both steps buffer a net along its Steiner tree. With the fanout limit
of 8 (``set_max_fanout 8`` in the constraints, the kit's Liberty default)
a buffer can only be put at a point of that tree, and it takes every load
beyond that point. Along a branch that passes a few hundred loads, every
buffer therefore takes seven loads and the next buffer. No load of these
nets had less than 1.5 ns of slack at placement, so the rebuffering saw
no reason to spend area on a shallower tree. The scan enable is stitched
to 3,746 flops after global placement, and the plain ``repair_design`` of
stage 3_4 walks it the same way (``fanout*`` buffers, 10 deep). Synthesis
buffers are gone by then (``REMOVE_ABC_BUFFERS``, and ``remove_buffers``
before timing-driven placement), so nothing gave these nets a tree.

.. list-table:: the deepest trees on chip_r20 (``3_place.odb``)
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Buffers
     - Depth
   * - ``_09634_``
     - ``_13506_`` (``sg13g2_inv_1`` of ``u_pix_fifo.rd_binary[2]``)
     - 463
     - 75
     - 11
   * - ``u_core.u_pix_fifo.rd_binary[2]``
     - its flop
     - 629
     - 103
     - 10
   * - ``core_scan_en``
     - ``u_pad_scan_en``
     - 3,773
     - 684
     - 10
   * - ``_09627_``
     - ``_13499_`` (``sg13g2_inv_1``)
     - 293
     - 46
     - 9
   * - ``u_core.rst_dp_n``
     - ``_21895_`` (``sg13g2_o21ai_1``)
     - 2,282
     - 398
     - 7
   * - ``u_core.u_pix_fifo.rd_binary[0]``
     - its flop
     - 255
     - 42
     - 7
   * - ``u_core.u_xbar.select[4]``
     - its flop
     - 65
     - 11
     - 7

The chain of 11 is ``place11547`` to ``place11518`` (all
``sg13g2_buf_1``, each with 6 to 8 loads). The pixel FIFO's read pointer
bits select its read multiplexer, which explains their fanout.

Fix
---

A new hook runs before the repair of stage 3_4 (``PRE_RESIZE_TCL``,
``flow/vtx_chip/fanout_trees.tcl``). It takes every net of more than 16
loads whose buffer tree is more than one level deeper than a balanced tree
of its loads, and every net with more than 64 loads of its own (only the
scan enable). It removes the tree's buffers, splits the loads into groups
of at most eight by halving along the wider side, puts a buffer at the
middle of each group and groups the buffers in turn. A last buffer beside
the driver carries the tree, so that a weak driver (an ``inv_1`` or an
``o21ai_1`` above) sees one input. The lowest level uses ``sg13g2_buf_2``,
the levels above ``sg13g2_buf_4``, the last buffer ``sg13g2_buf_8``.
``repair_design`` then runs as before and fixes the remaining slew and
capacitance.

.. code-block:: text

    [INFO FLW-0920] _09634_: 463 loads, 11 levels of buffers before, 3 after
    [INFO FLW-0921] 86 fanout trees rebuilt: 1649 buffers removed, 2135 added
    [INFO RSZ-0038] Inserted 189 buffers in 158 nets.

Three earlier versions of the hook were tried on the same database and
dropped:

- ``sg13g2_buf_2`` at every level and no last buffer: ``_13506_`` drove
  eight buffers over 0.22 pF with a 1.4 ns slew, and ``clk_core`` setup
  at placement fell to -1.46 ns;
- sizing each buffer with the resizer's ``resize_to_target_slew``: it stops
  at ``sg13g2_buf_4`` and gave no better delays than fixed sizes;
- sizing each buffer to eight times its load against ``max_capacitance``:
  the larger inputs loaded each level above, ``clk_core`` setup fell to
  -1.25 ns and TNS to -196 ns.

Results
-------

Placement figures are read on ``3_place.odb`` with placement parasitics,
slow corner, the flow's constraints. A net's delay is from its driver's
output to its latest load. Clock and global route figures are the stages'
own metrics.

.. list-table::
   :header-rows: 1

   * - Figure
     - chip_r20
     - trial l1
   * - depth of ``_09634_``, delay
     - 11, 4.009 ns
     - 3, 0.947 ns
   * - depth of ``rd_binary[2]``, delay
     - 10, 3.826 ns
     - 4, 1.196 ns
   * - depth of ``core_scan_en``, delay
     - 10, 7.946 ns
     - 6, 4.975 ns
   * - depth of ``_09627_``, delay
     - 9, 3.653 ns
     - 3, 0.924 ns
   * - depth of ``rd_binary[0]``, delay
     - 7, 2.704 ns
     - 3, 0.906 ns
   * - depth of ``rst_pix_n``, delay
     - 6, 2.297 ns
     - 4, 1.775 ns
   * - depth of ``rst_dp_n``, delay
     - 7, 2.523 ns
     - 4, 3.168 ns
   * - longest buffer chain (route report's rule) at global route
     - 11
     - 7
   * - buffers at global route
     - 5,388
     - 5,153
   * - placement setup WNS, TNS
     - -3.564 ns, -102.822 ns
     - -3.553 ns, -102.861 ns
   * - placement ``clk_core`` worst setup
     - +0.48 ns
     - +0.48 ns
   * - placement reset recovery, reset path delay group
     - +4.77 ns, +2.20 ns
     - +4.21 ns, +1.88 ns
   * - clock stage setup WNS, TNS
     - -3.042 ns, -74.212 ns
     - -3.041 ns, -74.783 ns
   * - global route setup WNS, TNS
     - -2.343 ns, -72.390 ns
     - -2.328 ns, -71.932 ns
   * - global route wire, demand
     - 3.546 m, 10.09%
     - 3.675 m, 10.47%, no overflow

The placement and clock stage WNS and most of the TNS are the link
outputs against the forwarded clock, which these stages time without
propagated clocks, and they do not move. The chain of 7 left at global
route is not a fanout ladder. It is a string of repeaters on a bank's
write data behind a hold buffer (1 to 3 loads each), as chip_r20 has
eleven of. The scan enable stays 6 deep because repair adds repeaters to
the long upper levels of its tree.

The datapath reset ``rst_dp_n`` is 0.65 ns slower: its tree spans the
core, and the fixed ``sg13g2_buf_4`` levels drive up to 0.4 pF where the
placer's rebuffering had used ``sg13g2_buf_16``. Its recovery slack stays
above 4 ns. The trees also cost 3.6% more global route wire than the
ladders, which follow the Steiner tree.

Not checked
-----------

The trial did not run detailed route, the routed-chip repair, the ECO
chip, sign-off or the own checks, so the routed figures, the detoured
nets, hold at the fast corner and the ECO's frozen check are not known
for the changed flow. The synthesized netlist, the floorplan and the
global placement were rebuilt and are byte-identical to chip_r20's
(``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``).
