chip_r14: the route ECO stage, and the chip's first sign-off
=============================================================

chip_r14 is chip_r13's build in ``build/`` carried on by ``make chip-fill``
at commit 3e3dd07, with lane_r13's views. Synthesis, floorplan, placement,
the tree, global and detailed routing were kept from chip_r13, since their
inputs had not changed. The repair rounds ran again after their procedures
moved to ``flow/vtx_chip/route_common.tcl`` and wrote a database equal byte
for byte to chip_r13's. The new ECO round, the shift check, filler cells,
finish and fill followed. The whole sign-off ran on the filled GDS.

.. image:: chip_r14_routed.png

Why an ECO round
----------------

chip_r13's database had a full sign-off first (build/signoff/chip_r13). It
passed every check but setup. Routing rules and DRC were clean, so the
minimum-area patches now survive the repair stage's extractions, as
chip_r12b's did not. Slack read::

    fail setup/func/slow_1p08V_125C: -0.43564 ns (at least 0), u_core.u_cfg.pulse_active[0]$_DFF_PN0_/Q
      to u_core.u_writer.wr_done_container[11]$_DFFE_PN0P_/D; 4 of 5055 endpoints miss, by 1.024 ns in all

All four paths ran through one NOR3::

    1 256.0044 2.4881 1.9177 5.6884 ^ _16104_/Y (sg13g2_nor3_2)

The gate sits in the channel between banks 4 and 5, and its one load sits
below bank 4. No signal layer crosses an SRAM upright, so the router took
the net 390 um west, down and back: 1,065 um of wire for 280 um of distance.
The repair rounds judge a net that they change by its placement, so they
could not see such a detour. A scan of the routed DEF found 74 nets routed
over 2.5 times their pin box and 200 um longer, mostly round the SRAM column.

``flow/vtx_chip/route_eco.tcl`` mends the paths that have less than 0.1 ns of
slack on the stage's extraction:

- A gate on such a path with more than 1.0 ns of output slew gets an
  ``sg13g2_buf_8`` beside it, which takes all of its loads.
- A run of single-load repeaters that lies more than 200 um off the line
  from its driver to its load is spread along that line.

Tried on a copy of chip_r13's database, the first rule alone took the
stage's figure from -0.44 to +0.01 ns. The next path was bank 7's read of
``dout[28]``: 6.79 ns in the SRAM, then two repeaters that ran the data
1.1 mm south and back to a register 20 um from its pin. The clock stage
moves bank read registers back into their row, but placement had given
their data nets repeaters, and those stay where they were. The second rule
moves them back.

A third rule removed strings of single-load buffers from the paths. There
is one on the ``wr_done_container[11]`` path: twenty ``sg13g2_buf_1`` that
setup repair left there, 2 ns of delay. ``remove_buffers`` stopped with
GRT-0703 in the incremental global-route session, as buffer removal in setup
repair does, so that rule was dropped. The detour rule moved nineteen of the
string's buffers into a line; the string stays on the path, and the
NOR3's buffer leaves that path 1.4 ns of slack.

ECO round
---------

One round, 4 repeaters moved, 19 buffers of the string moved into line, one
buffer added; 8 minutes, most of it the detailed route of the changed nets.

.. list-table:: flow figures, both corners loaded
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - repaired database (chip_r13's)
     - -0.44
     - +0.10
   * - ECO round 1, routed and extracted
     - +0.22
     - +0.10
   * - shift check
     - +7.29 (shift)
     - +0.10

Sign-off
--------

``signoff run signoff/vtx_chip.toml -j 8`` on the filled GDS, 35 minutes
(build/signoff/chip_r14). Every check passed. The only failures left were
the pending list's own rows, which no longer had a miss under them: slack,
clocks, electrical, antenna, routing rules and DRC. The exception is the
routing check's ``top_layer`` item, which counts the bond pads' TopMetal2
pins ('tool:' row). The record check compared against chip_r6's figures.
The pending list was cut to the ``top_layer`` row, and a second full run
with ``--record`` wrote the figures to ``runs/signoff.csv``
(build/signoff/vtx_chip)::

    SIGNOFF OPEN vtx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - chip_r14
     - chip_r13
   * - setup, func slow (ns)
     - +0.221
     - -0.436
   * - setup, shift slow (ns)
     - +7.286
     -
   * - hold, worst (ns)
     - +0.101 (shift, fast); func fast +0.104
     - +0.100
   * - clock slew (ps)
     - 118.5
     - met
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - clean
   * - IR drop
     - 0.514%
     -
   * - power (mW)
     - 143.95, 107.4 of it in the pads
     - 143.96
   * - cell area (um2)
     - 462,262
     - 462,240
   * - wire length (m)
     - 3.010
     - 3.015

Own checks
----------

``CHIP_SIGNOFF=build/signoff/chip_r14 LANE_SIGNOFF=build/signoff/lane_r13
tests/own_checks.sh``: 11 passed, 1 failed, 40 minutes. The strict
antenna deck ran 1,649 s on the chip's GDS.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``tests/timing``)
     - func slow setup +0.221 ns, func fast hold +0.103 ns, shift fast hold +0.090 ns; ``clk_core`` insertion 2.567 ns (2.695 ns derated), skew 0.492 ns over 6,372 registers; every SRAM clock within its 0.3 ns lead (banks 6 and 7 lag by 0.28 to 0.31 ns)
   * - IR sum
     - VDD 0.524%, VSS 0.465%
   * - current density
     - chip 0.68 of the limit (Via4), lane 0.38 (Via1)
   * - pad list, routed layers
     - pass; 24,317 signal nets on Metal5 or below
   * - strict antenna deck
     - lane: 0 items; chip: 40 items on two nets (below)
   * - scan flush, four-state runs
     - every chain at both levels; no control output unknown

The chip's strict antenna items::

    NET Ant.b_Metal3 at (843.380, 710.803) um: largest m3_ratio 144.26, cumulative 205.07, 2 shapes, also Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    NET Ant.b_Metal3 at (843.380, 597.638) um: largest m3_ratio 144.26, cumulative 205.07, 2 shapes, also Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    NET Ant.b_Metal3 at (922.060, 710.803) um: largest m3_ratio 139.45, cumulative 201.84, 2 shapes, also Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    NET Ant.b_Metal3 at (922.060, 597.638) um: largest m3_ratio 139.45, cumulative 201.84, 2 shapes, also Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    FAIL strict antenna deck: 40 items

The locations are the ``A_DIN[32]`` and ``A_DIN[39]`` pins of banks 0 and 1.
Each of the two nets feeds both banks from one repeater that the repair stage
added (``wire14008`` and ``wire14009``, ``sg13g2_buf_8``), and has no diode.
