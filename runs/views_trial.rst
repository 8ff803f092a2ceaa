Lane views without driving cells: trial chip_r21
================================================

The lane's timing views are written by the flow's abstract stage from the
lane's final constraints, which give the clock ports a ``sg13g2_buf_16``
driving cell and the other inputs a ``sg13g2_buf_4``. ``write_timing_model``
counts a driving cell into every arc of the view, although at the chip the
cell that drives each lane pin is part of the chip's own netlist. This
record measures that error and a flow change that removes it. The change
was not taken; the flow of release 1.1 is unchanged.

The trial change
----------------

A script wrote ``6_views.sdc``, a copy of the lane's ``6_final.sdc``
without its 301 ``set_driving_cell`` lines, beside links ``6_views.odb`` and
``6_views.spef`` to the final database and parasitics, and the three
abstract stages ran with ``ABSTRACT_SOURCE=6_views``, one corner a session
as before. The script failed, as it should, on a constraints file without
driving cells. Build: a copy of the release 1.1 build folder
(``runs/release_2.rst``); the lane's layout was rebuilt in it and its
netlist is byte-identical to lane_r20's.

The views
---------

Change of the view's arcs against lane_r20's views (new minus old, over
every table entry):

.. list-table::
   :header-rows: 1

   * - Arc
     - Fast corner
     - Slow corner
   * - ``clk_core`` to outputs (21 pins)
     - -15.1 to -13.8 ps
     - -50.2 to -44.3 ps
   * - ``clk_link`` to outputs (10 pins)
     - -7.5 ps
     - -22.5 ps
   * - setup constraints, ``clk_core`` inputs
     - -3.3 to +9.9 ps
     - -8.0 to +32.3 ps
   * - hold constraints, ``clk_core`` inputs
     - -9.8 to +3.4 ps
     - -32.3 to +8.0 ps
   * - clock tree path (insertion) of both clocks
     - -15.1 to -7.3 ps
     - -50.1 to -21.7 ps

Release 1.1's chip read with the new views
------------------------------------------

``signoff run --only slack`` on chip_r20's layout with the new views gave
the same worst slack in every mode and corner as the release run (setup
+0.117 ns, hold +0.100 ns); only the shift-mode output setup figures moved,
by up to +52 ps. The worst paths at the lanes' edges, from an OpenSTA
session on that run's database and parasitics with the chip's functional
constraints (worst over the clock groups):

.. list-table::
   :header-rows: 1

   * - Paths
     - Release views
     - New views
   * - into a lane, hold, fast
     - +0.229 ns
     - +0.230 ns
   * - out of a lane, hold, fast
     - +0.138 ns
     - +0.131 ns
   * - into a lane, setup, slow
     - +1.326 ns
     - +1.295 ns
   * - out of a lane, setup, slow
     - +2.425 ns
     - +2.477 ns

So the error hides at most 7 ps of hold and 31 ps of setup at the lanes'
edges of the released chip, where the margins are 0.131 ns and 1.295 ns.

The chip rebuilt with the new views (chip_r21)
----------------------------------------------

The chip flow, from synthesis, at four threads: 71 minutes. Its own final
report and route report against chip_r20's:

.. list-table::
   :header-rows: 1

   * - Figure
     - chip_r20
     - chip_r21
   * - setup, func, slow (flow)
     - +0.183 ns
     - +0.235 ns
   * - hold, func, fast (flow)
     - +0.102 ns
     - +0.116 ns
   * - signal and clock wire
     - 3.015 m
     - 3.028 m
   * - detoured nets
     - 51
     - 49
   * - longest buffer chain
     - 11
     - 12

``signoff run --record`` on chip_r21 gave SIGNOFF FAIL with 26 checks
passed. Setup +0.118 ns (func, slow; a scheduler timeout path), hold
+0.105 ns (fast), clock slew 116.5 ps, IR drop 0.396% (VDD). Three checks
failed:

- ``parasitics``: net ``net14189``, which drives ``A_DIN[45]`` of banks 4
  and 5 with a buffer and eleven antenna diodes, has partial parasitics at
  every corner; three of the diodes' pins have no capacitance in the
  extracted SPEF. The cause, most likely a pin that detailed routing left
  open after the route stage's antenna repair, was not traced.
- ``levels`` and ``lvs``: the lane's GDS in this build had been rewritten
  when its layout was rebuilt, and no lane sign-off had judged that GDS.
  This is the trial's own setup, not the change.

The power figure (133.9 mW against 144.1 mW) and the IR drop moved more
than the change explains; that was not traced either. The ECO was not
run to sign-off on chip_r21.

Outcome: the views error is measured and small against the release's
margins; the flow change is not taken until a chip built with it signs
off.

Later findings
--------------

Both open points were traced on chip_r21's build, and the flow change was
taken with a fix of the route ECO (record "Lane views without driving
cells: chip_r22"). The parasitics miss on ``net14189`` was an extraction
that left eight of the net's 13 pins without a path to the driver, bank
4's ``A_DIN[45]`` among them, at a junction of the router over an antenna
diode's pin. The zero capacitances of the diode pins named above were not
the fault. The power and IR figures moved because the four lanes counted
as 0 mW: sign-off counts a lane with the power of a passing lane run on
the same GDS, and none matched this build's rewritten lane GDS.
