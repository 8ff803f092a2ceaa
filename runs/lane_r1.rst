lane_r1: first routed lane
==========================

The lane at a link FIFO depth of 8 went from RTL to GDS in about 20
minutes on four threads, with the flow of commit 6fd7452. The sign-off
command then ran every group but function, which needs the bench.

.. image:: lane_r1_layout.png

Figures from the sign-off report::

    synth_cells=4754 logic_cells=4465 registers=1014 placed_cells=5966
    cell_area_um2=115766 utilisation_pct=59.9 router_violations=0 drc_violations=0
    setup_slack_func_slow_1p08V_125C_ns=0.570  hold_slack_func_fast_1p32V_m40C_ns=0.044
    clock_latency_ns=1.066 clock_skew_ns=0.243 port_skew_ns=0.179

Global routing had no overflow (Metal2 at 56% of its resource, Metal3
at 45%). Equivalence, rtl, structure, crossings, routing, antenna, DRC
and LVS passed.

One real failure came out of it. In shift mode the part reset and
``link_lr`` kept their crossing bound of one core period, and the bound
counted the 16 ns scan port budget::

    fail setup/shift/slow_1p08V_125C: -8.9792 ns (at least 0),
         rst_part_n to u_part_sync/stage1$_DFF_P_/D

In shift both lane clocks come from the one tester clock, so these two
inputs are ordinary port paths there. The shift constraints now time
them that way. The func bound is unchanged.

The flow check also found that buffers added in global placement had no
supply connections (1,922 supply pins). The lane flow now runs
``global_connect`` after each placement step and after the clock tree.

Not yet checked: power and IR drop (they need the bench's activity), and
the lane's ``clk_core`` insertion of 1.07 ns against its 1.0 ns share,
which the top's budget must absorb or the tree must recover.
