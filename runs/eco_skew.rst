ECO clock leaves: eco_r6 and eco_r7
===================================

The late change hangs each of its 44 new flops on a ``clk_core`` leaf net
of the ungated top tree. No leaf with a free slot lies within 100 um of
the scheduler's new flops, so the ECO script adds seven new leaf buffers
(``sg13g2_buf_16``, the cell of their siblings) under parent nets of the
south register trunk, ``clknet_5_N__leaf_clktrunk_registers_south_2_clock``.
On the ECO chip of release 1.1 (eco_r5) these were the parents N = 8, 9,
12, 15 and 31, each with five or six loads on the frozen chip, most of
them leaf buffers. Its ``clk_core`` skew was 0.559 ns over 6,416 registers
against 0.463 ns on its frozen chip (chip_r20), within the 0.6 ns limit.
This record traces that and fixes it in the ECO script.

Cause
-----

The script placed each new leaf beside its first flop, 108 to 315 um from
the nearest pin of its parent. The parent net then carried the long
branch. We compared eco_r5's layout and sign-off parasitics with chip_r20's
in a flat OpenSTA session set up as in ``tests/timing`` (slow corner, OCV
derates off), and read each parent's routed length from the databases:

.. list-table:: parents of the new leaves, eco_r5 against chip_r20
   :header-rows: 1

   * - Parent (N)
     - Wire, frozen
     - Wire, eco_r5
     - Slew at the leaves, frozen
     - Slew at the leaves, eco_r5
     - Frozen leaves' flops, frozen
     - Frozen leaves' flops, eco_r5
     - New flops, eco_r5
   * - 8
     - 290 um
     - 1,132 um
     - 77 ps
     - 162 to 214 ps
     - 2.348 to 2.353 ns
     - 2.438 to 2.461 ns
     - 2.500 to 2.516 ns
   * - 12
     - 263 um
     - 918 um
     - 76 ps
     - 140 to 215 ps
     - 2.373 to 2.380 ns
     - 2.437 to 2.513 ns
     - 2.550 to 2.577 ns
   * - 9
     - 204 um
     - 897 um
     - 77 ps
     - 127 to 198 ps
     - 2.348 to 2.355 ns
     - 2.400 to 2.433 ns
     - 2.499 to 2.500 ns
   * - 15
     - 208 um
     - 513 um
     - 67 ps
     - 87 to 96 ps
     - 2.373 to 2.379 ns
     - 2.401 to 2.417 ns
     - 2.412 ns
   * - 31
     - 141 um
     - 440 um
     - 63 ps
     - 85 to 86 ps
     - 2.216 to 2.222 ns
     - 2.247 to 2.254 ns
     - 2.248 ns

The new branches gave the parents up to 4.4 times their wire and up to
2.8 times their slew at the leaves. The frozen flops on these parents came
0.03 to 0.14 ns late, and the new flops at the far end of the branches
later still. The new leaves under parent 12 set eco_r5's latest register
(``u_core.u_sched.reissue_table[25]``, 2.577 ns); the earliest was a bank
read register (2.018 ns), as on the frozen chip. Each parent is driven by
one ``sg13g2_buf_16`` that five or six frozen loads share, so the long
wire belongs on the new leaf's own net, which carries new flops alone.

Fix
---

Two changes to the ECO script, neither of which names an instance:

- A new leaf is placed at its parent's pin nearest its first flop, so
  that the parent takes one short stub, and the parent is the one with a
  free slot whose nearest pin lies closest to that flop (``new_leaf``). The legaliser then puts the leaf
  in the nearest free site. eco_r6 ran with this change alone.
- The clock pins of the new flops are taken along a path of nearest
  neighbours, from the pin farthest from their middle, so that the eight
  flops of one new leaf lie together. In patch order, three of eco_r6's
  leaves each spread their flops over the same 130 um of the scheduler,
  on leaf nets of 746 to 1,224 um, and their last flops came up to 0.11 ns
  after the leaf's output. eco_r7 ran with both changes.

The script's figures now list every new leaf with the arrivals of its
own flops and of its parent's frozen leaves, from the ECO's own session
(with the derates, from the clock port, so they run higher than those of
``tests/timing``). Both runs used a copy of release 1.1's build, in which
``make chip-eco`` kept the lane and the frozen chip (every stage read
"inputs unchanged, kept") and ran the ECO and its finish stages again.

From the ECO logs (eco_r6, then eco_r7):

.. code-block:: text

    eco: new clock leaf eco_clock_leaf_336 under clknet_5_8__leaf_clktrunk_registers_south_2_clock, 108 um from its first flop
      clock leaf eco_clock_leaf_336 under clknet_5_8__leaf_clktrunk_registers_south_2_clock: its flops at 2.883 to 2.932 ns, the frozen leaves' flops at 2.791 to 2.799 ns

    eco: new clock leaf eco_clock_leaf_339 under clknet_5_8__leaf_clktrunk_registers_south_2_clock, 215 um from its first flop
      clock leaf eco_clock_leaf_339 under clknet_5_8__leaf_clktrunk_registers_south_2_clock: its flops at 2.869 to 2.873 ns, the frozen leaves' flops at 2.791 to 2.799 ns
      start cells moved 0, resized 0, removed 0, filler cells aside
      worst setup slack 0.117 ns at the start, 0.110 ns now

In eco_r7 the new leaves hang under parents 8, 12 and 31 (two each) and
15. Their parents carry 171 to 305 um of wire, within 30 um of the
frozen chip's, and the new leaf nets 254 to 789 um.

Results
-------

``clk_core`` figures from ``tests/timing`` at the slow corner, on both
netlists with their SPEF (the chip's from sign-off's parasitics check of
each run, the lane's from lane_r20), and slack from sign-off's slack check.
The check's skew lines, eco_r5 and then eco_r7:

.. code-block:: text

    func slow clk_core skew 0.5591 limit 0.6 over 6416 registers (with OCV derates 0.5871) PASS
    func slow clk_core skew 0.4650 limit 0.6 over 6416 registers (with OCV derates 0.4882) PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - chip_r20 (frozen)
     - eco_r5 (before)
     - eco_r6
     - eco_r7 (after)
   * - skew over 6,416 registers (6,372 frozen)
     - 0.463 ns
     - 0.559 ns
     - 0.491 ns
     - 0.465 ns
   * - skew with the 5% derate
     - 0.487 ns
     - 0.587 ns
     - 0.516 ns
     - 0.488 ns
   * - insertion, latest register or SRAM pin
     - 2.481 ns
     - 2.577 ns
     - 2.509 ns
     - 2.483 ns
   * - insertion with the derate
     - 2.605 ns
     - 2.706 ns
     - 2.635 ns
     - 2.607 ns
   * - new flops
     - (none)
     - 2.248 to 2.577 ns
     - 2.258 to 2.509 ns
     - 2.259 to 2.453 ns
   * - setup, func, slow
     - +0.117 ns
     - +0.117 ns
     - +0.116 ns
     - +0.110 ns
   * - hold, func, fast
     - +0.100 ns
     - +0.097 ns
     - +0.100 ns
     - +0.098 ns
   * - setup, shift, slow
     - +7.265 ns
     - +7.265 ns
     - +7.265 ns
     - +7.265 ns
   * - hold, shift, fast
     - +0.100 ns
     - +0.094 ns
     - +0.100 ns
     - +0.098 ns
   * - clock slew, typical
     - 130.0 ps
     - 130.0 ps
     - (not run)
     - 130.0 ps
   * - cells added (script; sign-off ``frozen``)
     - (none)
     - 405; 396
     - 415; (not run)
     - 406; 397

On eco_r7 the latest register is a frozen one again
(``u_core.u_sched.g_link[1].u_link.prescale[8]``, 2.483 ns, 2.481 ns on
chip_r20), and the new flops lie 0.01 to 0.08 ns after the flops of their
parents' frozen leaves, against up to 0.14 ns on eco_r5. The frozen
flops of the parents with two new leaves come 0.02 to 0.03 ns later than
on chip_r20, from the two ``sg13g2_buf_16`` inputs and their stubs. The
flat timing reads the same setup and hold as sign-off in the functional
mode, and +0.090 ns hold in shift at the fast corner on the lane path of
every earlier run.

Setup at the slow corner fell from +0.117 to +0.110 ns. The worst path
is now ``u_core.u_cfg.cfg_timeout[14]`` to
``u_core.u_sched.g_link[0].u_link.prescale[1]``, +0.14 ns on chip_r20 and
eco_r5. Its clock arrivals are within 2 ps of chip_r20's, and 35 ps of
extra data delay come from ``net9600`` (driven by ``place9601``). Its
pins and routed length (634 um) are unchanged, and its load rose from
134 fF on eco_r5 to 146 fF, so we read it as coupling to new wiring
beside it. The script's
rounds repair only endpoints that fall below zero, so they left it.

eco_r7 passed sign-off's ``parasitics``, ``slack``, ``clocks``,
``electrical`` and ``frozen`` checks (no start cell moved, resized or
removed; 51 clock tree changes allowed by the exception for the new flops
and leaves). Of the own checks on eco_r7, flat timing with insertion and
skew, the pad list, the routed layers, the scan flush of every chain
(chain 22 with its 44 flops in the new order) and the four-state run
passed.

What was not checked
--------------------

- eco_r7 is no sign-off: only the five checks above ran, so DRC, LVS,
  antenna, IR drop, power, equivalence, the bench and mutants were not run
  on it. The IR sum and current density own checks failed, as they must,
  because the run holds no ``ir`` check.
- eco_r6 ran only sign-off's ``parasitics`` and ``slack`` and the flat
  timing.
- The lane was not signed off again; the flat timing reads lane_r20's
  netlist and SPEF.
- The coupling on ``net9600`` was not traced to a neighbouring net.
- The ordering of the clock pins was not tried without the new leaf
  placement.
- After eco_r7 two comments of the script were reworded, with no change
  to its commands, so ``make chip-eco`` will run the ECO again on the
  committed script. That run was not made.
- The arrivals in the ECO log come from the ECO's own session, with the
  derates and from the clock port, and run 0.4 ns above the flat check's.
