Metal-only change flow: trial on a stand-in base
================================================

The metal-only change connects spare cells of the late-change chip and
leaves every cell, every base layer and every unchanged net as it is. It
reads the signed-off ``vtx_chip_eco`` database and writes its own work area,
``build/vtx_chip_metal``, with the flow variant ``metal``. The chip bases
with spare cells were not yet built, so we ran the flow on a stand-in base
with six spare cells and a three-line edit.

The flow
--------

``make chip-metal`` runs after ``chip-eco`` and reads the edits from
``eco/metal.edits`` (``METAL_EDITS``). ``METAL_BASE`` names the folder of the
start database, by default the late change's results. Each edit line reads
``connect INSTANCE PIN DRIVER_INSTANCE DRIVER_PIN``, and ``#`` starts a
comment line. Bus brackets in cell names may be written with or without
their backslashes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - What it does
   * - ``edit``
     - ``edit.tcl`` reads the start database, moves each pin to the driver's
       net (a spare output without a net gets one named after its cell and
       pin, such as ``spare_nand2_Y``), compares every cell's master, place,
       orientation and status with the start, destroys the wires of the
       nets whose pins changed and writes the database, a DEF and the list
       of those nets
   * - ``route``
     - ``route.py`` reads the DEF in a scratch session, turns every other net
       into special wiring with one stripe or via for each of its shapes,
       then runs global and detailed routing, antenna repair by jumpers only
       and a check of block inputs against 90% of their antenna limit. It
       fails on any router violation, antenna violation or unrouted net
   * - ``splice``
     - ``splice.py`` copies the changed nets' wires into the edited
       database, compares every net's wire shapes, every special wire and
       every cell with the start, fails on any change outside the changed
       nets, checks antennas and routing and writes ``6_1_fill.odb`` with
       the start's SDC
   * - ``finish``
     - ``do-6_report do-gds``, then the chip's corner reports in the four
       corner and mode sessions
   * - fill
     - ``flow/fill.sh`` on the new GDS, then ``base_layers.py`` compares it
       with the start's filled GDS on every layer but Metal1 to Metal5 and
       Via1 to Via4, cell by cell, and fails on any difference

The edit step rejects a line that names a missing cell or pin, a driver pin
that is not an output, a load pin that is not an input signal pin (a clock
pin would change the clock tree), a pin of a fill, tie or diode cell, a
special or supply net, a pin moved twice, and a lane input without a diode
of its new net within 20 um, since only a new diode could protect it. A pin
that a larger cell would have (``C`` on a NAND2) is a missing pin. Each
case was fed to the step by ``make metal-bad``
(``tests/metal/bad_edits.sh``), which passes only when each file is
rejected with the message that its ``# expect:`` line gives:

.. list-table::
   :header-rows: 1

   * - File
     - Message
   * - ``bad_cell.edits``
     - no cell spare_nand3
   * - ``bad_pin.edits``
     - spare_nand2 (sg13g2_nand2_1) has no pin C
   * - ``bad_driver.edits``
     - driver pin ...container_table[205]$_DFFE_PN0P_/D is an input, not an output
   * - ``bad_clock.edits``
     - ...container_table[141]$_DFFE_PN0P_/CLK is a CLOCK pin
   * - ``bad_diode.edits``
     - lane_diode_109 is a sg13g2_antennanp, whose connections stay
   * - ``bad_lane.edits``
     - lane pin u_core.u_lane0/abort_req would need a new diode

The splice step failed, as it should, when the list of changed nets left
out ``container_table[11]`` ("nets changed that no edit touches"), and the
base-layer comparison failed on the release's late-change GDS against the
stand-in base's, which has six more cells (2 Activ fill shapes and the
placed cells differ).

Stand-in base and trial edit
----------------------------

The base is a copy of release 1.1's late-change database in our build
folder (variant ``spares`` of ``build/vtx_chip_eco``), made by
``tests/metal/spares.tcl`` (``make metal-spares``). It takes out three
abutting ``sg13g2_fill_8`` cells 3.78 um from
``u_core.u_sched.container_table[141]``, puts in
``sg13g2_tiehi``, ``sg13g2_tielo``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_inv_1`` and ``sg13g2_buf_2`` with their inputs on the two tie nets
and their outputs free, and routes the tie nets with the incremental router.
It then went through ``do-6_report do-gds`` and ``flow/fill.sh``. The trial
edit (``tests/metal/trial.edits``) feeds the spare NAND from two table bits
and moves a third bit's D pin to it:

.. code-block:: text

    connect spare_nand2 A u_core.u_sched.container_table[205]$_DFFE_PN0P_ Q
    connect spare_nand2 B u_core.u_sched.container_table[11]$_DFFE_PN0P_ Q
    connect u_core.u_sched.container_table[141]$_DFFE_PN0P_ D spare_nand2 Y

Five nets change their pins: the two table Q nets, the new
``spare_nand2_Y``, and ``spare_high`` and ``_00401_``, which keep only their
drivers and lose their wires.

Results
-------

We ran the trial twice with four threads. The second run, ``make
metal-trial`` at commit c656e35 with the metal stamps removed, rebuilt the
stand-in base and ran ``chip-metal`` on it, and gave the same figures as
the first:

.. code-block:: text

    metal route    10 s  24692 nets held with 413395 shapes
    metal route    34 s  antenna violations 0 after 0 jumper rounds
    metal route    34 s  routing violations 0, nets left unrouted 0
      nets whose pins changed 5, new nets 1
      nets whose wire changed 5
        _00401_ 6.7 um to 0.0 um
        u_core.u_sched.container_table\[11\] 33.7 um to 54.9 um
        u_core.u_sched.container_table\[205\] 32.7 um to 37.0 um
        spare_high 5.4 um to 0.0 um
        spare_nand2_Y new, 5.7 um
      nets with changed special wiring 0
      cells added, removed, moved or resized 0
    base layers: 30 layers compared in 168 cells ... identical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - nets rerouted (flow, wire shapes compared with the start)
     - 5, all of them changed nets
   * - nets rerouted (sign-off ``frozen``)
     - 5
   * - cells added, removed, moved, resized (sign-off)
     - 0, 0, 0, 0
   * - router violations (scratch session, sign-off ``routing``)
     - 0, 0
   * - antenna violations (``check_antennas``, sign-off ``antenna``)
     - 0, pass
   * - touched path, slow corner, func
     - setup +7.539 ns, hold +0.611 ns
   * - touched path, fast corner, func
     - setup +8.073 ns, hold +0.221 ns
   * - worst slack, slow func (setup, hold)
     - +0.183 ns, +0.234 ns (late change: +0.183, +0.235)
   * - worst slack, fast func (setup, hold)
     - +2.108 ns, +0.098 ns (the same)
   * - worst slack, slow and fast shift (setup, hold)
     - +7.289 ns and +8.067 ns, +0.234 ns and +0.089 ns (the same but slow hold, +0.235)

The worst slacks are the flow's corner reports (``6_timing_*.rpt``); the
late change's figures beside them are those of the release build's
``vtx_chip_eco`` reports, since the stand-in base had no corner reports of
its own. The touched path runs from ``container_table[205]`` through the
spare NAND to ``container_table[141]/D``, timed on ``6_final.spef`` in a
session of its own. The touched path and the sign-off runs below read the
first run's database, and the second run's corner reports gave the same
worst slacks.

Run time of the second run, on the shared machine at a load of about 10
(19 min 27 s in all, 11.4 min of it for the stand-in base):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - edit
     - 13 s
   * - route (DEF read 4 s, held nets 6 s, global route 1 s, detailed route 22 s)
     - 37 s
   * - splice and comparison
     - 41 s
   * - ``do-6_report`` and GDS
     - 2.5 min
   * - corner reports, four sessions
     - 34 s
   * - fill
     - 2.9 min
   * - base-layer comparison
     - 17 s
   * - ``chip-metal`` in all
     - 7.8 min

Sign-off ran ``signoff run signoff/vtx_chip_metal.toml -j 4 --only
frozen,routing,antenna,goals --out build/so_metal -D
eco=build/vtx_chip_eco/results/ihp-sg13g2/vtx_chip/spares``: frozen (11 of
11, every kept item and layer with 0 changes), routing (5 of 5) and antenna
(1 of 1) passed. Goals passed our six items and gave errors on
``bench_two_link_fps`` and ``die_area_um2``, which the bench and placement
checks measure and which were not run. A second run with ``--only drc``
(``--out build/so_metal_drc``) passed on the filled GDS in 1,316 s, with
the same 1,156 markers inside the pads' black boxes that the release's
late-change run also set aside:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1316 s

What went wrong on the way
--------------------------

- The odb path iterator leaves out the router's patch rectangles (43,579 on
  the late-change chip), so held nets would have lost them. ``wires.py``
  draws the shapes from the wire decoder. On every one of the 24,662 routed
  nets of the late-change chip its shapes equal the iterator's, patches
  aside.
- Held shapes made special with no shape type stopped the first trial with
  three Metal2 spacing misses beside two held wires, still there after 19
  iterations, when we stopped the run. Each miss began 100 nm, half the
  wire width, past a held wire's drawn end, so the router had extended the
  held wires as it extends a plain path. As stripes they are taken as
  drawn, and the trial routed clean in its first iteration.
- Before the stripes, two other cures were tried. With ``pin_access`` run
  for the whole chip ahead of the held nets, pin access took 6 minutes, and
  the detailed route reported 32 misses, all between held shapes and most
  of them clock wires against the rails, and ran for 22 minutes. Read from
  the database instead of the DEF, the scratch session kept the start's
  route guides of every net, reported the same 32 misses and left three
  changed nets unrouted. Both were dropped, and no miss between held shapes
  was seen once they were stripes.
- The other method, an incremental global and detailed route on the
  database itself, made the stand-in base. Beside its two new tie nets it
  rerouted 20 nets of the start, 13 of them clock nets, so it cannot meet
  the rule that only changed nets move.

Not checked
-----------

- LVS of the trial's GDS, and sign-off's timing, electrical, equivalence
  and structure checks. The trial edit changes the logic, so equivalence
  needs a synthesis of the changed RTL as ``files.synth``, and it leaves
  ``_22415_`` without a load.
- Antenna repair by jumpers and the 90% margin on block inputs did not act,
  since the trial's routes broke no rule and touched no block.
- The fanout limit is only warned of in the edit step, and an edit of a
  scan pin changes a chain that the copied stitch report does not show.
- ``eco/metal.edits`` is not committed, so ``make chip-metal`` stops at the
  edit step until it is. The draft ``signoff/vtx_chip_metal.toml`` holds the
  trial's count of 5 in its ``nets_rerouted`` goal.
