chip_r13: the committed flow with lane_r13, and the repair stage's faults
=========================================================================

chip_r13 built the chip in ``build/`` with ``make chip-fill`` from the
frozen RTL, the clock script of commit 287b7c8 (bank read registers put
back into their rows) and lane_r13's views. Synthesis to detailed routing
ran once. The repair stage on the routed database then stopped or
misbehaved five times, each time on a fault of its own, and each fix was
committed before the stage ran again from the router's database.

Tree and routing
----------------

The clock script moved six of bank 7's read registers back into their
row::

    clock_trunk: u_core.u_bank7.u_dout_gate.u_icg: 6 registers moved back into the row at y 2311.47

Global routing had no overflow, and the detailed router ended clean.

Repair stage
------------

.. list-table::
   :header-rows: 1

   * - Attempt (commit of the stage)
     - What happened
     - Cause and fix
   * - 1 (9d02d8f)
     - setup repair stopped, ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``
     - at bank 7's ``dout[6]``, whose register the clock script had moved; see attempts 3 to 5
   * - 2 (e1a5b3a)
     - the same stop with the changed nets estimated from placement
     - the estimate source was not the cause
   * - 3 (50bf178)
     - first repair on Steiner estimates with no global route in the session: no stop, setup +0.044 ns in its estimate; after a full global and detailed route, extracted setup -1.00 ns; the first closure pass then stopped with ``[ERROR EST-0104] inconsistent parasitics state``
     - the full global route in the session broke the incremental state that the closure passes need; back to incremental routes
   * - 4 (c05a9fa)
     - GRT-0703 again at ``dout[6]`` with pin swaps and then buffering left out; the stop also skipped hold repair
     - buffer removal left out as well (chip_r12b had met ODB-0372 in that move), and hold repair runs in any case (783e97e)
   * - 5 (783e97e)
     - first repair met setup in its estimate with no stop; after routing, extracted setup -0.75 ns, hold +0.09 ns; the first closure pass ended the session with ``[ERROR DRT-0073] No access point for wire14338/A (sg13g2_buf_8).``
     - a global route update between the hand repairs and setup repair met a buffer that had just been made larger and was not legalised; the update is gone (0dd0718)
   * - 6 (0dd0718)
     - sizing and cloning alone: no stop, but the closure pass could not move the writer's ``wr_done_container[27]`` (-0.738 ns, 30 endpoints)
     - only buffering mends it; every stop so far had buffer removal among its moves, so only that move is left out (this record's commit)

Besides these, chip_r12b showed that an extraction inside the stage's
session strips the router's minimum-area patches from every wire; from
commit 592f3d6 on, each extraction runs on a copy in a session of its own.

Each attempt on the chip took 20 to 60 minutes, so the faults were found
one at a time. Attempt 7, with the stage as now committed (fdcc755), ran to its end
and through the filler cells, finish and fill. Pass 2 reached -0.20 ns,
pass 3 stopped in the resizer (RSZ-0074) and the rerouted passes then
drifted to -0.44 ns. Hold held at +0.10 ns. chip_r13 has not been signed
off: the session ended before a sign-off run.

.. list-table:: functional round, flow figures with both corners loaded
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Slew and capacitance misses (pads included)
   * - routed, before the stage
     - -1.92
     - -0.24
     - 68 and 109
   * - attempt 6, routed, pass 1
     - -0.76
     - +0.10
     - 39 and 53
   * - attempt 7, routed, pass 1
     - -0.72
     - +0.10
     - 39 and 52
   * - attempt 7, routed, pass 2
     - -0.20
     - +0.10
     - 38 and 39
   * - attempt 7, routed, pass 4 (final)
     - -0.44
     - +0.10
     - 38 and 38

Sign-off
--------

A full sign-off ran on chip_r13's filled GDS in the next session
(build/signoff/chip_r13, 32 minutes at ``-j 8``). Routing rules, DRC, LVS,
antenna, electrical, clocks and hold passed. Setup missed by 0.436 ns on four
endpoints of the writer's ``wr_done_container``, all behind one NOR3 whose
net is routed round bank 4 (chip_r14.rst), and the record check compared
against chip_r6's figures.
