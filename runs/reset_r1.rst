Lane reset by handshake: lane_r23 and chip_r26
==============================================

A lane reset cleared the link FIFO's write side at once, while the
``clk_link`` side read its head word combinationally. A frame cut in its
CRC unit then left with zero bytes and a normal EOF, the write pointer
jumped back by several Gray bits, and the gearbox's data and disparity
registers could take the change at any phase. A datapath reset could also
send one LR set at the start of its pulse, and in test mode the lane's link
side still took ``rst_part_n``.

The repair (4e7a758) keeps the link FIFO's pointers and words through a
lane reset. ``rst_part_n`` sets ``part_request`` on ``clk_core``, which
holds until the link side answers. The gearbox ends the frame with EOFa at
the next four-byte boundary, then pops every entry while it sends IDLE,
and its flush state returns through a second synchronizer to hold the
framer in reset until the FIFO is empty. ``link_lr`` is now a register in
``vtx_sched``, cleared by the datapath reset. Test mode masks the request.

Bench
-----

Three checks were added to existing runs (sign-off takes at most twelve).
Each failed on 174df55 and passes on the repair:

.. list-table::
   :header-rows: 1

   * - Check (run)
     - 174df55
     - 4e7a758
   * - RESTART aimed into the CRC unit, video and ancillary (``resets_lanes``)
     - ``link 2: CRC 005fdd9f, expected c65fdd9f`` and three more
     - video 3 EOFa and 7 whole, ancillary 5 and 5, every CRC right
   * - 24 datapath resets of idle links (``resets_core``)
     - ``link 0: 2 LR runs after a datapath reset`` on every link
     - no LR before the pulse ends
   * - datapath reset in test mode during a frame (``resets_core``)
     - ``link 1: IDLE inside a frame``
     - frame whole, CRC right

A probe of the lane alone, not committed, sent 25,000 resets at 25 phase
offsets of the two clocks: EOFa's K28.5 left ``link_data`` 28.7 to 68.7 ns
after the fall of ``rst_part_n`` (38.7 to 78.7 ns at the pins), with no
zero or wrong byte before it in 19,700 aborted frames, and every pulse of
one cycle reached the link side. On 174df55 the same probe gave 20.0 to
60.0 ns and about 2,500 zero bytes per 1,000 resets.

Mutants that survive the repaired bench in the new logic: chip, late change
and metal-only 4 (the flush ends with the request even if entries are
left) and lane 108 (the request does not hold for the answer). Both differ
only for a lane pulse shorter than the round trip through the two
synchronizers, and the top always gives 64 cycles.

lane_r23
--------

``make lane-abstract`` and ``signoff --record`` on 4e7a758: SIGNOFF PASS,
27 passed. Crossings now list ``part_request`` into ``clk_link`` and
``u_gearbox/flush`` into ``clk_core`` as synchronisers (11 of 11).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_r22
     - lane_r23
   * - setup, hold (ns)
     - +0.616, +0.065
     - +0.492, +0.044
   * - synthesized cells, cell area
     - 4,754, 110,720 um2
     - 4,641, 111,825 um2
   * - power
     - 2.518 mW
     - 2.579 mW

chip_r26
--------

Global route on the first placement ended with 50 overflows, all
horizontal (Metal3 14, Metal5 34), at both ends of the channel between
banks 4 and 5, where capacity was 20 tracks a tile and usage 21 to 23, at
11.8% use overall::

   Metal3          901543        149679           16.60%             2 /  0 / 14
   Metal5         1532012        122399            7.99%             3 /  0 / 34
   [ERROR GRT-0116] Global routing finished with congestion.

A region adjustment of the four bank channels made it worse (4,685
overflows after 20 iterations), since a region adjustment takes capacity
away on top of the layer's. The horizontal layers are now held back less
(Metal3 0.4 in place of 0.5, Metal5 0.05 in place of 0.15), which routed
with no overflow at 10.0% use and 3.83 m of global wire.

The routed-chip repair then stopped three times:

- A clock leaf net with bus brackets in its name was looked up unescaped.
- The full reroute's incremental global route stopped on GRT-0232, with
  and without the clock leaves moved. The incremental router counts the
  detailed wires it reads back against its held-back capacity and runs no
  congestion iterations. With ``-allow_congestion`` the detailed router
  took the guides once and then refused them after the antenna repair
  (DRT-0352).
- A full global route in its place left 170 nets over the antenna limit
  after detailed routing (431 diodes, and the next detailed route stalled
  near 200 violations), because it skipped the antenna repair that the
  flow's own global route stage runs. With that repair added, 209 diodes
  went in before detailed routing and 11 nets were left after it. The
  antenna repair's second detailed route then started from 30,238
  violations, as it had from 29,549 without the repair, and the run was
  stopped. A ratio margin of 20 on the global route's repair left the
  same 11 nets.

Before repair the routed chip read setup -1.70 ns (TNS -88.09 ns) and hold
-0.05 ns, and the repair's first setup round left -0.158 ns; the paths
behind these figures were not read. chip_r26 therefore has no repaired
database and no sign-off. In the flow's
own detail route stage the same second route, after 25 diodes, started
from 570 violations and ended clean, so the cause lies in what the repair
session's router keeps between its two routes; it was not found. The late
change and the metal-only change were not run on this base.

Clock leaves whose registers' middle falls on an SRAM are no longer moved
there (24 leaves of the pixel FIFO and the north trunk on this placement),
since legalization had put them up to 130 um away.

chip_r27
--------

The netlist, placement, tree and detailed route of chip_r26 (b24b948's
flow, on lane_r23), with the routed-chip repair mended in four places
(c6110e6 and the commit of this record):

- The functional round no longer starts an incremental global route before
  its repair. On chip_r26 that route stopped on GRT-0232 and left the
  router's state behind: after the antenna repair, the second detailed
  route got 217,955 guides against 237,802 before it, and started from
  30,000 violations. With the full global route and its antenna repair
  alone, that route got 238,640 guides and went from 338 violations to
  none, as the flow's own route stage does.
- After a full global route and a detailed route in one session, the
  resizer stopped on extracted parasitics (EST-0104, "inconsistent
  parasitics state"), which ended every closure pass. A probe on the
  repaired database, with a short detailed route, stopped the same way
  with and without the antenna repair; a placement estimate before the
  SPEF cleared it, and the worst slack read the same after the SPEF. After
  an incremental route the estimate itself stops with EST-0104 (the route
  ECO's second extraction), so that stop is reported and passed over. In
  the route ECO's session the estimate also made the first incremental
  global route stop with EST-0104, so that stage reads its extractions
  without it, as it did on chip_r26.
- The closure passes routed their changes in the session of the full
  route, and the detailed router crashed in pin access (signal 11) in the
  second pass. Each pass now runs in a session of its own and routes the
  nets that it changed, as the route ECO does; the passes stop after three
  or at one that changes nothing.
- A stopped repair had removed the stamp that tells ``route_repair.sh``
  which routed database it wrote, so the next run took the last repaired
  output for a new detailed route. The hash of the database that it wrote
  now stays until it writes another; the detailed route was run again.

Setup on the repair's own extractions (slow corner, functional mode):

.. list-table::
   :header-rows: 1

   * - Round
     - WNS (ns)
     - TNS (ns)
     - Cells changed
   * - functional round, before repair
     - -1.70
     - -88.09
     - 143
   * - closure pass 1
     - -0.51
     - -10.69
     - 68
   * - closure pass 2
     - -0.07
     - -0.32
     - 10
   * - closure pass 3 (its setup repair stopped on RSZ-0074)
     - -0.07
     - -0.08
     - 2
   * - route ECO, before and after its round
     - -0.07
     - -0.08, -0.09
     - 1

The flow's final report, one corner and mode a session, read setup +0.009
(func) and +7.282 ns (shift) at the slow corner, and hold +0.130 and
+0.106 ns at the fast one. The routes report counts 130 detoured nets
(51 on chip_r19), 3.312 m of signal and clock wire, a longest buffer chain
of 7 and a longest string of single-load buffers of 3.

A sign-off run of the timing checks alone (``--only`` lock, design, slack,
clocks, constrained, exceptions, sdc, electrical, parasitics) failed two:

- slack: setup -0.064 ns at the slow corner, two of 5,059 endpoints, from
  ``g_link[3].u_link.units[6]`` to ``units[12]``. Eight
  ``sg13g2_dlygate4sd3_1`` hold cells of 0.61 to 0.68 ns each lie on that
  path. Hold is +0.108 ns.
- clocks: ``clk_core`` slew of 214.7 ps at 27 of 3,767 clock pins in
  the typical corner (limit 150 ps), at pixel FIFO entries. Their leaf
  buffers were not moved, since the middle of their registers lies on
  bank 7's SRAM (b24b948).

chip_r27 is not signed off, and the late change and the metal-only change
were not run on it.

chip_r28
--------

chip_r27's netlist, placement, tree and detailed route, with the route ECO
given two more edits (34f6576):

- A delay cell on a path under the ECO's 0.1 ns margin is made faster
  (``sg13g2_buf_1`` first, then the shorter delay gates), one at a time
  along the endpoint's worst path, where the worst hold path through it
  keeps 0.2 ns of slack. Nine ``sg13g2_dlygate4sd3_1`` became
  ``sg13g2_buf_1``; their hold paths kept 0.41 to 1.05 ns.
- In the first round, a clock leaf with a register clock pin over 150 ps
  gets a second ``sg13g2_buf_8`` leaf at its far group of loads, driven
  from the same parent. 26 leaves were split, 24 of them pixel FIFO entry
  clocks and the writer's leaves on both sides of bank 7; the link clock
  leaf into lanes 1 and 2 was kept (macro loads).

The split moved hold to +0.07 ns on the ECO's extraction, and round 2's
hold repair added 22 cells (+0.10 ns). Setup on the ECO's extractions went
from -0.07 to +0.10 ns. The flow's final report read setup +0.252 (func)
and +7.282 ns (shift) at the slow corner, and hold +0.112 and +0.097 ns at
the fast one; 122 detoured nets, 3.310 m of wire, longest buffer chain 7.

Sign-off (``--record``): SIGNOFF PASS, 30 checks passed, record written.

.. list-table::
   :header-rows: 1

   * - Figure
     - chip_r28
     - chip_r25 (unrepaired lane)
   * - setup, func slow (ns)
     - +0.103
     - +0.026
   * - hold, worst (ns)
     - +0.101 (shift, fast)
     - +0.049 (shift, fast)
   * - ``clk_core`` slew, typical (ps)
     - 109.5
     - not recorded
   * - power (mW)
     - 144.46
     - 144.39
   * - wire (m)
     - 3.297
     - 3.157
   * - cell area (um2)
     - 479,484
     - 470,581

``chip_r28_routed.png`` is the flow's ``final_all`` picture of chip_r28,
scaled to 600 px (``convert final_all.webp.png -resize 600x600 -alpha off
-colors 128``).

eco_r12 and eco_r13
-------------------

The late change on chip_r28. eco_r12 (34f6576's ECO script) passed every
sign-off check but fanout: ``clkbuf_5_9__f_clktrunk_registers_south_2_clock``
drove 9 loads (limit 8). The tap step keeps each leaf net's load count from
the first pin that looks at it, and a new leaf buffer hung on such a net as
a parent was not added to that count, so a later new flop
(``u_sched.reissue_table[8]``) joined the same net as its ninth load. With
the parent's count taking the new leaf (faceab5), eco_r13 passed every
check with its record written:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_r13
   * - setup, func slow (ns)
     - +0.080
   * - hold, worst (ns)
     - +0.100 (shift, fast)
   * - cells added, moved, resized, removed
     - 407, 0, 0, 0
   * - power (mW)
     - 144.93
   * - IR drop (sign-off)
     - 0.539%
   * - mutants
     - 28 of 30 (4 and 10 survive), 20 of 20

The ECO's own rounds on its extractions read setup -0.95 ns after the
first route of the patch, +0.08 ns after the second round. The own checks
passed (seven): flat setup +0.081 ns and hold +0.101 ns (func), skew
0.559 ns over 6,473 registers (0.587 ns with the derate), IR sum 0.542%,
current density 0.699 of the limit (Via4).

eco_r12's sign-off was run with ``--record`` and, although it failed, it
wrote its figures to ``runs/signoff.csv``, and faceab5 carried them;
eco_r13's replace them (09fdd63).

Metal-only change on the repaired lane: metal_r6 to metal_r14
-------------------------------------------------------------

The change step of b24b948 and the changes made to it here, on the late
change of chip_r28. metal_r6 to metal_r10 ran on eco_r12's database as a
stand-in start (``METAL_BASE``), metal_r11 to metal_r14 on eco_r13. Sign-off runs here
are own-``--out`` runs without ``--record``; from metal_r7 on they ran the
timing checks alone (``--only`` lock, design, slack, electrical, clocks,
parasitics).

.. list-table::
   :header-rows: 1

   * - Run
     - Change step
     - Result
   * - metal_r6
     - b24b948: a local copy from a spare buffer of the nearest group that
       has one
     - routed clean; setup -6.98 ns at 328 endpoints: the scheduler
       group's two buffers served two of the eight up-register nets, and
       the rest came from the bank and link groups 600 to 1,800 um away
       (a 382 fF net behind an ``sg13g2_buf_1``); slew and capacitance
       misses on those nets
   * - metal_r7
     - copies only from groups within 250 um; AND-OR, multiplexer and delay
       spares as buffers, every input on the signal
     - setup -0.053 ns (4 endpoints); fanout 10 at link 0's up register,
       since such a copy put two more loads on its source than it took
   * - metal_r8
     - a spare's unused inputs are tied low, so an AND-OR passes its OR
       input and a multiplexer its A0: one input, one load taken
     - route stopped on one antenna violation: the IRQ register's new
       gate, in the status group, drove a new 730 um net to the register
   * - metal_r9
     - a new gate goes in front of the string of single-load buffers that
       ends at its pin, so the base's long net keeps its wire
     - routed clean; setup -0.058 ns (4 endpoints), where a far copy joined
       link 3's up register
   * - metal_r10
     - the up registers' Q nets joined before their D nets; XOR spares as
       buffers
     - setup -0.418 ns (49 endpoints): the copy of link 3's Q took its
       nearest load, the first cell of the scheduler's longest path
   * - metal_r11
     - timing read from the start database's SPEF; the copy takes the load
       with the most setup slack
     - electrical clean; setup -0.158 ns: that load (at least 0.8 ns) was
       still on a path that the copy's gate and two long nets slowed by
       about 1 ns
   * - metal_r12
     - only loads with 1.5 ns of setup slack
     - setup -0.0008 ns at one endpoint, through a branch on link 3's up
       register itself, whose driver had no slack to spare
   * - metal_r13
     - the source is the copy whose driver has the most setup slack
     - route stopped on one antenna violation: the load taken lay far from
       the copy
   * - metal_r14
     - only loads within 250 um of the copy
     - routed clean, base layers identical; the timing checks passed
       (setup +0.054 ns, hold +0.100 ns, electrical and clocks clean). The
       full sign-off run with ``--record`` had passed lock, design, size,
       structure, frozen, placement, crossings, equiv, parasitics,
       electrical and slack when the machine was replaced; its build folder
       was lost with it, so it gave no verdict and wrote no record. Built
       again and signed off as metal_r15 (below)

Rebuild of 857dc90 and the metal-only sign-off: lane_r24, chip_r29, eco_r14, metal_r15
---------------------------------------------------------------------------------------

The build folder of the runs above was lost with the machine while
metal_r14's full sign-off ran. All four levels were built again from the
files of 857dc90 by one ``make`` run into an empty build folder (four flow
threads), started as ``make signoff RELEASE=1 RECORD=1``. The sign-off
command refuses ``--release`` with ``--record`` ("CI and releases compare
figures with the record; write it in a run of its own"), so that run's
sign-off steps wrote nothing; its recipe was stopped once the metal-only
flow had started, and the flow went on to its end. The Makefile now stops
at once on that pair of flags (6e54e8f). Each level was then signed off by
hand into a folder of its own, eight jobs each:

.. code-block:: text

    make (lane to metal-only GDS)           13:20 to 16:27 UTC
      lane views written                    13:25
      chip flow to filled GDS               15:16
      late change to filled GDS             16:15
      metal-only change to filled GDS       16:27
    signoff run vtx_lane --release          13:46 to 13:58   SIGNOFF PASS, 28 passed
    signoff run vtx_chip --release          15:24 to 15:51   SIGNOFF PASS, 31 passed
    signoff run vtx_chip_eco --release      16:23 to 16:50   SIGNOFF PASS, 32 passed
    signoff run vtx_chip_metal --record     16:30 to 17:01   SIGNOFF PASS, 31 passed
    signoff run vtx_chip_metal --release    17:01 to 17:33   SIGNOFF PASS, 32 passed

The lane, the frozen chip and the late change reproduced lane_r23,
chip_r28 and eco_r13: every figure that ``runs/signoff.csv`` holds for
them came out equal, which the record check of each ``--release`` run
compares (16 of 16), and the chip's route report again has 122 detoured
nets. The metal-only change made the same 88 edits (90 nets change their
pins) as metal_r14, its base layers compared identical with the late
change's (30 layers in 173 cells), and its slack equals metal_r14's timing
run. metal_r15's ``--record`` run wrote the level's first record, and its
``--release`` run compared with that record (16 of 16).

A ``make -n signoff RELEASE=1``, meant to show the new stop, ran the
recipe for real from 16:30 to 17:00 (under ``.ONESHELL`` make runs a
recipe that contains ``$(MAKE)`` even with ``-n``): it signed off the lane
again with the release bars (SIGNOFF PASS, in ``build/signoff/vtx_lane``)
and had started the chip's when it was stopped, and its first line deleted
the sign-off logs beside it. The runs listed above went on to their ends;
their verdicts are read from each run's ``report.json``.

Figures of metal_r15 (sign-off, ``--record`` run):

.. list-table::
   :header-rows: 1

   * - Figure
     - metal_r15
     - eco_r13, for comparison
   * - setup, func, slow
     - +0.054 ns (scheduler ``bank_state[5]`` to link 0's ``head_bank[1]``)
     - +0.080 ns
   * - hold, func, fast
     - +0.105 ns
     - +0.107 ns
   * - hold, shift, fast
     - +0.100 ns
     - +0.100 ns
   * - clock slew, typical
     - 110.2 ps
     - 109.5 ps
   * - clk_pix port skew, slow
     - 0.413 ns
     - 0.413 ns
   * - link outputs, slow
     - setup +1.779 ns, hold +2.460 ns
     - setup +1.779 ns, hold +2.460 ns
   * - IR drop, VDD and VSS
     - 0.539% and 0.505%
     - 0.539% and 0.505%
   * - power (pads)
     - 144.94 mW (107.39 mW)
     - 144.93 mW (107.38 mW)
   * - cells over both levels
     - 33,316
     - 33,280
   * - nets rerouted
     - 90
     - 983
   * - coverage, lines and branches
     - 98.9% and 97.3%
     - 98.9% and 97.3%
   * - mutants
     - 27 of 30 (4, 10, 21 survive), 20 of 20
     - 28 of 30, 20 of 20

Own checks, each with the ``--release`` runs' folders (the metal-only
chip's with its ``--record`` run's): frozen chip 10 of 10, late change 7
of 7, metal-only chip 7 of 7. On the metal-only chip the flat timing reads
setup +0.054 ns (func, slow) and hold +0.101 ns (func, fast) and +0.097 ns
(shift, fast); ``clk_core`` insertion 2.697 ns (2.832 ns with the derate)
and skew 0.570 ns over 6,473 registers (0.598 ns with the derate, limit
0.6 ns), the latest registers again bank 6's and bank 7's
``read_issued``, 10 ps later than on eco_r13; the IR sum 0.542% (VDD) and
0.483% (VSS); current density 0.699 of the limit (Via4). The scan flush
passed every chain of both levels and the four-state runs every output.
