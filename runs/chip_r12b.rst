chip_r12b: bank rows and the repair stage on chip_r12's placement
==================================================================

chip_r12b took chip_r12's placed database (frozen RTL, lane_r10's views)
through the tree, routing, the repair stage on the routed database,
filler cells, the finish stage and fill, with the clock script of commit
287b7c8 and the repair stage of commit 9d02d8f. It was signed off in full
with the bench of the same commit. It was run to judge two changes at
once before a full build: the bank read registers put back into their
rows, and the first use of the repair stage inside the flow.

Bank rows
---------

The clock script moved eight of bank 6's read registers and four of bank
7's back into their rows::

    clock_trunk: u_core.u_bank6.u_dout_gate.u_icg: 8 registers moved back into the row at y 2243.43
    clock_trunk: u_core.u_bank7.u_dout_gate.u_icg: 4 registers moved back into the row at y 2311.47

After the tree, each bank's 64 registers arrived within 40 ps of each
other (placement parasitics). Flat, with the sign-off parasitics
(``tests/timing``), ``clk_core`` skew fell from 0.61 to 0.44 ns over
6,372 registers, insertion was 2.52 ns, every lane's own tree 0.84 ns,
and every SRAM clock pin was within the 0.3 ns lead. Banks 6 and 7 now
lag their registers by 0.23 to 0.25 ns, which only shortens their read
paths, and those met timing.

Repair stage
------------

The first run of the stage stopped in setup repair::

    [ERROR ODB-0372] Attempt to disconnect iterm wire12942/VSS of dont_touch net VSS

The supplies reach the lanes, so the stage froze them with the lane nets,
and the resizer could remove no buffer. Supplies are now skipped
(commit 9d02d8f), and the rounds work on a copy of the routed database so
that a stopped repair restarts from the router's output. The second run
closed in two passes:

.. list-table:: flow figures of the functional round, both corners loaded
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Slew and capacitance misses (pads included)
   * - before
     - -0.13
     - +0.02
     - 74 and 109
   * - routed, pass 1
     - +0.20
     - +0.08
     - 41 and 44
   * - routed, pass 2
     - +0.20
     - +0.10
     - 38 and 38

Sign-off
--------

Sign-off passed slack (setup +0.199 ns, hold +0.105 ns at the fast
corner, shift +0.105 ns), clocks (worst clock slew 99.9 ps), electrical
and antenna, whose pending rows then failed as stale, and DRC and LVS
ran. It failed on routing and DRC::

    fail rules/Min_Area/Metal2: 7959 in .../routing/violations.txt
    fail rule/M2.a: 9 of '5.17. M2.a: Min. Metal2 width: 0.2 um.'
    fail rule/M2.b: 6 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'

The routed nets had no minimum-area patch left: chip_r12's DEF holds
42,772 patch rectangles, chip_r12b's none. The stage extracted in the
session that it then wrote, and the extractor reorders every wire of the
database it runs on. On the lane's final database, one extraction took
its 10,110 patch rectangles to 334. From commit 592f3d6 on, the stage
extracts in a session of its own on a copy.

.. list-table:: chip_r12 against chip_r12b, slow corner unless stated
   :header-rows: 1

   * - Item
     - chip_r12
     - chip_r12b
   * - Setup ``clk_core``
     - -0.006 ns
     - +0.199 ns
   * - Hold (fast)
     - -0.097 ns
     - +0.105 ns
   * - ``clk_core`` skew, flat (limit 0.6)
     - 0.61 ns
     - 0.44 ns
   * - Clock slew, typical corner (limit 150 ps)
     - 385 ps
     - 99.9 ps
   * - Capacitance and slew misses
     - 60 and 31 pins
     - none
   * - Antenna
     - 1 net
     - none
   * - Router rule misses, DRC
     - 0, 0
     - 9,477, 15 (patches lost)

chip_r12b is not reproducible from a commit: it used lane_r10's views and
two stage versions that later commits replaced. Its record stands for
the cause and fix above.
