chip_r16 and lane_r16: one make signoff from a clean checkout
================================================================

We ran ``make signoff`` once on a fresh clone of commit d11fc2e, with
``build/`` an empty link to a folder under ``/var/cache`` and an empty
``HOME``. The flow runs at its pinned four threads (``NUM_CORES``) and
sign-off at eight (``-j 8``). The run took 112 minutes: both levels to GDS,
the chip's fill, the lane's sign-off, the chip's sign-off and every own
check. It ended with exit status 0 and these lines:

.. code-block:: text

    vtx_lane: SIGNOFF PASS vtx_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    vtx_chip: SIGNOFF PASS vtx_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
    own checks: passed

Every figure equals chip_r15's and lane_r15's, so the flow repeats
exactly from an empty build folder. The record check passed against
``runs/signoff.csv``, which was not rewritten. The routing check no longer
has a top-layer item at the chip (see the chip's limits), and
``tests/routing`` found every routed wire and via on Metal5 or below.

.. list-table:: sign-off figures
   :header-rows: 1

   * - Figure
     - vtx_chip
     - vtx_lane
   * - setup, func, slow
     - +0.221 ns (``clk_core``, bank 7 read), ``clk_pix`` +2.300, ``clk_link`` +7.424
     - +0.616 ns
   * - hold, func, fast
     - +0.104 ns (``clk_pix``), ``clk_core`` +0.110, ``clk_link`` +0.138
     - +0.065 ns
   * - link outputs against ``clk_link_fwd``, slow
     - setup +1.810 ns, hold +2.414 ns (+2.765 fast)
     -
   * - shift, slow setup and fast hold
     - +7.286 ns, +0.101 ns
     - +3.612 ns, +0.065 ns
   * - clock slew, typical
     - 118.5 ps
     -
   * - IR drop
     - 0.514%
     - 0.046%
   * - power
     - 143.95 mW (107.37 mW pads)
     - 2.518 mW
   * - cells, cell area
     - 33,495 over both levels, 462,295 um2
     - 5,635, 110,720 um2
   * - die
     - 3,200 um square, 10,240,000 um2
     - 460.8 x 461.2 um
   * - coverage, lines and branches
     - 98.7%, 97.3%
     - 98.9%, 97.8%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 27 of 30, 16 of 20
   * - DRC, LVS, router
     - clean
     - clean

The mutant analysis finished: mutant 10 (``desc_base`` without reset)
was set aside by signoff's own rule, and mutant 21 survived, as listed in
the README. An ECO script trial of four threads ran beside the chip's
sign-off, and a placement trial (``runs/place_trials.rst``) ran beside the
flow until it was stopped before the sign-off started. The flow's results
do not depend on load at a pinned thread count.

Own checks
----------

.. code-block:: text

    func slow clk_core insertion max 2.5667 limit 3.5 (with OCV derates 2.6951) PASS
    func slow clk_core skew 0.4921 limit 0.6 over 6372 registers (with OCV derates 0.5167) PASS
    func slow u_core.u_lane0 tree 0.8509 limit 1.0 over 969 registers (with OCV derates 0.8935) PASS
    VDD      5.736    0.557    6.293   0.524     3.00  u_core.u_lane2 (2584.74, 1164.66)
    VSS      5.117    0.463    5.580   0.465     3.00  u_core.u_lane2 (2546.94, 1164.66)

Flat timing in both modes and both corners, clock insertion and skew, IR
sum, current density (0.38 of the limit in the lane, 0.68 in the chip),
pad list, routed layers, the scan flush of every chain (25 at the chip,
whose two spare scan pins carry no chain, and 4 in the lane) and the
four-state runs all passed: 10 steps, none failed.

Flow timing, one corner a session
---------------------------------

The flow's final report now runs once per corner and mode
(``reports/6_timing_CORNER_MODE.rpt``), so the forwarded clock takes one
corner's latency. Its figures lie within 0.07 ns of sign-off's. The rest
of the difference is the extraction: the flow reads its own RCX result
with the kit's nominal rules, while sign-off scales capacitance to 1.12
times (max RC) and 0.88 times (min RC).

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - slow, func
     - +0.286
     - +0.221
     - +0.200
     - +0.272
   * - fast, func
     - +2.107
     - +2.113
     - +0.110
     - +0.104
   * - slow, shift
     - +7.308
     - +7.286
     - +0.200
     - +0.272
   * - fast, shift
     - +8.083
     - +8.094
     - +0.095
     - +0.101

What this run does not contain
------------------------------

- The string collapse of the repair stage (commit 74c49db) came after
  d11fc2e, so chip_r16's netlist still has the string of twenty
  ``sg13g2_buf_1`` (``reports/6_routes.rpt``: longest string 20) and 65
  detoured nets. The collapse ran on a rebuild of the same flow (chip_r17,
  not signed off): longest string 5, flow setup +0.281 ns, hold +0.109 ns.
- The late change (ECO) is not part of ``make signoff`` yet.
