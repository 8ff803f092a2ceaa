Second spare-cell base: chip_r25, the late change eco_r9 to eco_r11, and metal_r3 to metal_r5
============================================================================================

After metal_r2 (``runs/metal_r2.rst``) the chip's base was built again with
the scheduler's spare group beside the link units and with fanout-tree
leaves sized by their load (8b45e0b). The lane was not rebuilt: its flow
did not change since the candidate run of e8302a3, whose lane_r22 this
build took over, and which signed off again here (SIGNOFF PASS, 27
passed). Every run below used four flow threads; sign-off ran with its own
``--out`` and six jobs, beside at most one flow.

chip_r25
--------

The place stage put the scheduler's group at (2,097, 1,589) um, beside
link 3's ``up`` register, and the floorplan check passed on the placed
chip (28 of 28, 212 spare cells, 0.98% of the level's other cells). The
fanout step rebuilt the same 87 trees as on chip_r24 and gave their 1,769
leaves 1,559 ``sg13g2_buf_2``, 175 ``sg13g2_buf_4`` and 35
``sg13g2_buf_8`` by their estimated load.

Sign-off (8b45e0b, ``--record``): every check passed but the record, whose
row in ``signoff/pending`` had nothing left to hold and was taken out
(d8c81f2); the figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - chip_r24
     - chip_r25
   * - setup, hold (ns)
     - +0.024, +0.103
     - +0.026, +0.049 (shift, fast)
   * - power, wire, cell area
     - 144.35 mW, 3.154 m, 468,350 um2
     - 144.39 mW, 3.157 m, 470,581 um2

The leaf sizing took away the worst path of chip_r24 (the ``buf_2`` leaf
with eight loads), but the setup figure did not move: the worst path is
now ``u_cfg.pulse_active[5]`` to ``u_sched.stage_select[8]``, through
repair's ``sg13g2_buf_1`` cells of 0.5 to 0.7 ns each. Repair stops at
zero slack, so every base of this flow ends a few tens of picoseconds
above it. Hold in shift mode fell to +0.049 ns, on a scan path from
``u_pix_capture.rgb[19]`` to the pixel FIFO.

Late change
-----------

eco_r9 (the late-change script of d8c81f2 on chip_r25) ended with
``stage_select[0]`` and ``[8]`` below zero: -0.917 ns by the script's own
extraction, -0.235 ns in the flow's final report. Both endpoints lie on
start nets, which the script's repair rounds left alone by design; the
worst stage was a NOR2B driving a single buffer 130 fF away (1.66 ns of
slew). The script now buffers such start gates beside their driver
(5fb750f). eco_r10 buffered three start nets that way and reached -0.107 ns
at sign-off, on ``stage_select[8]`` behind gates of 0.7 ns slew; every
other check passed (29 passed; failed: slack, and the record's pending
row). The script then took the weakest start gate of each failing path,
round by round (6776aa1), for eco_r11.

Metal-only change
-----------------

metal_r3 was a trial of the change step of 5fb750f on eco_r9. The access
step found 27 of the 233 spare outputs covered. The configuration group's
one OR-AND-invert gate was among them, so the step lent the one of
``bank45``, 500 um away: the path to ``cfg_irq_mask[7]`` then carried 2 mm
of wire and missed setup by 0.96 ns. The electrical checks passed, which
metal_r2 had failed, since the link events now stood beside the links.
The step now builds the load and hold from a multiplexer and an inverting
spare of the configuration group where the OR-AND-invert gate is covered
(71cfa25).

metal_r4 (71cfa25's change step, 172f9d4's goal) on eco_r10: 68 edits, 74
nets change their pins, the route of those 74 nets with 24,509 nets held
took 100 s with no violation and no antenna miss, and the base layers
compared identical. Sign-off missed only setup, by 0.110 ns on the path
that it took over from eco_r10 (``stage_select[8]``); no path through a
spare missed.

eco_r11 and metal_r5
--------------------

eco_r11 (6776aa1) buffered the weakest start gate of the failing path in
each round (``_26477_``, an ``sg13g2_a22oi_1`` of 0.72 ns slew, after the
three start nets of eco_r10) and ended at +0.027 ns by its own extraction,
the figure it started from. Sign-off (c3a1ac2's checkout, ``--record``):
every check passed but the record, whose pending row had nothing left to
hold and was taken out; 403 cells added, 761 nets rerouted, setup
+0.027 ns, hold +0.049 ns (shift, fast), 144.86 mW, 3.233 m of wire.

metal_r5 on eco_r11: the change step took 26 spares (five flops, eight
NOR2, four inverters, three multiplexers, two NAND2, two AND-OR, one
OR-AND-invert and one buffer: five in the configuration group, thirteen in
the scheduler's, eight in the status group), which leaves 186 spares and
16 flops, at least one in every group; 68 edits, 74 nets change their
pins. The route of the 74 nets with 24,514 nets held stopped with one
Metal3 short, at (1,710.1, 1,224.2) um, between ``net15840`` and the held
``u_core.lane_rd_data[89]``. ``net15840`` is a copy of the scan enable:
its loads are three buffers near (1,720, 1,200) um and its driver stands
at (2,216, 1,142) um, and the change joined it at the status group's flop
``spare_status_1``, 350 um away, as the nearest copy with a load to spare,
so the whole 850 um net was routed again. Routing that net again among
the others, now routed, gave the same short twice; that retry was not
kept. The level therefore has no layout on this base either.

Own checks
----------

``tests/own_checks.sh`` passed on chip_r25 (10 of 10) and on eco_r11
(``eco``, 7 of 7), and on metal_r4 (``metal``) every step but the flat
timing, which found the setup miss taken over from eco_r10 (6 of 7; the
scan flush through the new chain links and the four-state runs passed).
The ``clk_core`` skew over both levels is 0.529 ns on chip_r25 (0.556 ns
with the derate), 0.529 ns on eco_r11 and 0.528 ns on metal_r4, against
0.442 ns on chip_r23: the late change and the metal change add none, but
the second base's tree spreads 87 ps more than the first's, which was not
traced. The summed VDD drop is 0.521% on chip_r25 and 0.527% on eco_r11
and metal_r4.
