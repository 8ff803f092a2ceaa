route_repair: the repair stage on chip_r7's routed database
===========================================================

The repair stage (``flow/vtx_chip/route_repair.sh`` and
``route_repair.tcl``) was developed and run end to end on a copy of
chip_r7's detailed-routed database, whose misses come from small cells
and repair buffers on long routed wires. The figures below were read in
sessions of the stage's own kind, one corner at a time, with the committed
constraints and an OpenRCX extraction scaled as sign-off reads it. On the
unrepaired database they reproduce chip_r7's sign-off figures. The
repaired database then went through the flow's filler step, but not
through the final report, GDS or sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Setup, func slow
     - -0.338 ns, 12 endpoints
     - +0.188 ns
   * - Hold, func slow, typical, fast
     - -0.033, -0.025, -0.033 ns
     - +0.227, +0.211, +0.114 ns
   * - Hold, shift slow, typical, fast
     - -0.033, -0.025, -0.033 ns
     - +0.291, +0.176, +0.104 ns
   * - Slew misses (slow, typical, fast)
     - 22, 1, 1
     - none
   * - Capacitance misses (slow, typical, fast)
     - 52, 20, 3
     - none
   * - Clock slew, typical
     - 206 ps, 6 pins over 150
     - 121 ps

Two findings set the stage's shape. Read back from the database, the
router stops on its own access wires at macro and pad pins (DRT-1010) on
nets that were not touched, and with those nets rerouted as well it kept
about 250,000 violations. The stage therefore routes every signal net
again from its guides once, which takes 15 minutes of its 57, and only
the closure passes that follow, in the same session, reroute just the
changed nets. The new wires moved slack by up to 0.24 ns on weakly
driven paths, which is why those passes exist.

Not checked: sign-off, DRC, LVS and the antenna decks on the repaired
database. The router's own DRC count ended at zero and ``check_antennas``
found nothing, but it cannot see antennas on nets across a lane edge.
Fast-corner shift hold ends 0.104 ns above zero against a 0.1 ns margin.
