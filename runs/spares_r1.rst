First spare-cell base: lane_r21, chip_r23, eco_r8 and metal_r1
================================================================

The first build of both levels with spare cells (the specification,
section Spare cells) and of the metal-only change on it. The lane, the
frozen chip and the late change were built by ``make`` in one build folder
with the flow of 4b06270 (spare groups, fanout trees before repair, the
late change's clock leaves at their parents' pins), with the lane views of
the flow before e8302a3, that is with driving cells. The metal-only flow ran
on that late-change database with the change step of 910249f's parent.
The lane was built again by the candidate run of e8302a3 (lane_r22), with a
byte-identical netlist but not a byte-identical GDS (not traced), and its
sign-off figures stand below for the lane.

Spare groups
------------

The place stage logged the groups where the script put them, and the
floorplan check found each one with its mix, ties, clock and place on
chip_r23's placed database (28 passed, 0 failed)::

    spare group status: 31 cells and 10 ties at (1395.6, 1252.5) um on core_clk_core
    spare group bank67: 12 cells and 4 ties at (1660.5, 2245.1) um on core_clk_core
    PASS spare group pixel: 24 cells (target 24), 2 flops (target 2), 8 ties, on clk_pix, middle at (1765.9, 2781.8) um
    PASS spare share: 204 spare cells, 0.93% of the level's 21872 other cells (target about 1%, 0.8 to 1.5)

A first try placed groups in the two gaps between bank pairs as if they
were channels. The script took every pair of banks one apart as a channel,
and the gap pairs 1 and 2, 5 and 6 are such pairs. Only pairs that start on
an even bank are channels now. A second try left every spare without supply
pins, since ``global_connect`` skips dont_touch cells, which the flow check
found (108 supply pins off VDD and VSS in the lane); the cells are now
connected before they are marked.

Before the full runs, ``signoff run --only equiv,gatesim,structure`` on the
lane with spares passed (5 of 5, 22 of 22, 6 of 6).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Spare base
   * - lane verdict, setup, hold
     - PASS, +0.616, +0.065 ns (lane_r20)
     - PASS, +0.598, +0.067 ns (lane_r22)
   * - chip verdict
     - PASS (chip_r20)
     - FAIL on record only (chip_r23)
   * - chip setup, hold
     - +0.117, +0.100 ns
     - +0.027, +0.101 ns
   * - chip wire, detoured nets, longest buffer chain
     - 3.003 m, 51, 11
     - 3.129 m, 52, 8
   * - chip power, IR drop
     - 144.09 mW, 0.514%
     - 143.86 mW, 0.518%
   * - ECO verdict
     - PASS (eco_r5)
     - FAIL on record only (eco_r8)
   * - ECO setup, hold
     - +0.117, +0.094 ns
     - +0.006, +0.101 ns
   * - ECO cells added, nets rerouted
     - 396, 905
     - 401, 932
   * - ``clk_core`` skew, frozen and ECO (``tests/timing``, 5% derate)
     - 0.463 (0.487), 0.559 (0.587) ns
     - 0.442 (0.464), 0.443 (0.465) ns

Both chips failed only the record check, whose figures the new base moved
(wire length 3.129 m against 3.003 m recorded, 548 excepted endpoints
against 550). They stand in ``signoff/pending`` until a base is recorded
again. The late change's skew with the spare flops in place is 0.465 ns
with the derate, so the mix was kept.

The setup figure fell to +0.027 ns on the frozen chip, on a path from
``u_cfg.pulse_active[0]`` to ``u_writer.wr_done_container[27]``, and to
+0.006 ns on the late change. The path runs through a leaf of a fanout tree
built before repair, a ``sg13g2_buf_2`` with eight loads (209 fF, 0.58 ns).
The tree step sizes its leaves for load count, not for slack, and no repair
acts on a path with positive slack. The datapath reset tree has the same
weak leaves (1.21 ns slew at bank 6's read registers, recovery slack
+3.76 ns).

Metal-only change
-----------------

The change step wrote 65 pin moves over 25 spares (five flops), the edit
step moved them (64 nets change their pins), and the route step held 24,507
nets with 420,791 shapes and routed the 64 changed ones. It stopped with
``metal route: error: the changed nets do not route clean with the other
nets held``. Detailed routing
did not converge. With the first choice of copies, a reset copy whose pins
reach the lanes crossed late-change wiring (12 violations after 41
iterations); taking the copy with the cheapest wire removed those, and 24
violations in six groups were left, each between a new spare output net and
a held wire over that output::

    6 srcs: net:clknet_leaf_38_clktrunk_registers_south_2_clock net:spare_status_18_Y
    6 srcs: net:clkbuf_0_clktrunk_registers_northwest_4_clock_split3_net net:spare_configuration_0_Q
    6 srcs: net:spare_configuration_5_Y net:u_core.bank_dout\[280\]

An unused spare output has no net, so the base's router covered it with
other nets' Metal2, and a change that holds those nets cannot reach it.
The cause is in the base. A first fix kept each spare output clear by a
Metal2 obstruction placed before global routing, which the metal-only edit
would remove for the spares that it uses (910249f). On a lane build it
stalled detailed routing: over 120 violations after five passes with
obstructions 0.3 um wider than the pins, and 55 after six passes with
obstructions the size of the pins, where the lane without them had none
after four. The fix was taken out (d2d6692), and the next one is still to
be found, for example a free site on each side of a spare so that its pins
keep an access point. ``vtx_chip_metal`` therefore has no layout and no
sign-off run.

The candidate run of e8302a3 on a clean checkout (lane views without
driving cells) built the lane (lane_r22, SIGNOFF PASS) and the frozen chip
(chip_r24: setup +0.024 ns, hold +0.103 ns, 144.35 mW, IR drop 0.520%,
3.154 m of wire, 46 detoured nets, longest buffer chain 7), which failed
only the record check on wire length. The run was stopped in the late
change's flow.

Not run on this base: the own checks other than the flat timing, the
hand-off views and ``make own-checks-bad``.
