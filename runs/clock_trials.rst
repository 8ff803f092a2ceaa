clock_trials: the clk_core trunk at the tree stage
==================================================

We tried the planned clk_core trunk on chip_r4's placed database, at the
tree stage only, before committing it to the flow. Each trial ran the
stock clock tree stage with its own pre- and post-tree hooks on two
threads, and the arrivals were read at the slow corner with placement
parasitics (the platform's wire RC), before timing repair. The lane's
internal tree was added from its timing view (0.86 to 1.10 ns). The
hooks stayed outside the repository: none of them is in the flow yet.

The stock tree of chip_r4 spends its time in two places: the pad's
output drives a 2 mm wire to the tree's root (1.72 ns from the port to
the root), and the H-tree then inserts a buffer every 100 um (14 levels
to the leaf, 3.84 ns in all)::

    0.583 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
    1.723 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
    3.444 ^ clkbuf_6_56_0_core_clk_core_regs/X (sg13g2_buf_16)
    3.835 ^ u_core.u_writer.entry_data[40]$_DFF_PN0_/CLK

Trials:

- c1: buffers every 300 um, no trunk, SRAM clock pins taken off the
  macro tree and joined to their bank's leaf net after the tree.
- c2: as c1, with a trunk of six sg13g2_buf_16 from the pad along the
  south channel (y = 380 um) to the spine (x = 1244 um) and up it to
  the gap between the bank columns (y = 1460 um). The trunk reaches
  the tree's root at 1.51 ns.
- c3: as c2 without ``-balance_levels``, which this OpenROAD reports as
  obsolete (CTS-0132). c3 equals c2.
- A trim script moved each late clock gate input and lane clock pin one
  buffer up the tree per round. The upper nets of the H-tree span
  millimetres, so each move added a long wire and the registers' 95th
  percentile moved from 3.12 to 3.52 ns in five rounds. Dropped.

.. list-table:: Latest arrival at the slow corner (ns), placement parasitics
   :header-rows: 1

   * - Trial
     - Other clk_core registers
     - Bank output registers
     - Lane registers
     - SRAM clock pins
   * - chip_r4 (stock)
     - 3.84
     - 3.66
     - 3.98
     - 2.37 to 2.74
   * - c1
     - 3.39
     - 3.29
     - 3.69
     - 2.95 to 3.18
   * - c2 (trunk)
     - 3.74
     - 3.60
     - 3.82
     - 2.88 to 3.11

What we learned:

- Spacing the tree's buffers at 300 um saves about 0.45 ns. The trunk
  alone does not: the H-tree below it still spans the whole core and
  the gated branches hang from the builder's sparse macro tree (16
  sinks with an average wire of 2,058 um in c2).
- The late registers are behind clock gates (the status snapshot, the
  bank output registers) and inside the lanes. The builder balances a
  gate's input like a register, so those registers come 0.5 to 0.8 ns
  late. A trunk with taps per region, each with its own tree and the
  gates and lane pins on earlier taps, is the next step. It was not
  tried.
- Moving the SRAM clock pins to the leaf of their bank's read register
  brought them from 1.3 ns ahead of the bank output registers to
  0.1 to 0.5 ns ahead.

Not run: timing repair, routing and sign-off of any trial. The figures
rest on placement parasitics and the lane's timing view.

Second round: trunk with taps per region
----------------------------------------

The second round ran on the placement of chip_r5 (commit 4732545's RTL
and floorplan), at the tree stage only with timing repair left out, and
read the arrivals the same way. The hook that won is now the flow's
(``flow/vtx_chip/clock_trunk.tcl``, ``clock_sram.tcl``).

- k1: the stock tree with stages 100 um apart, for reference.
- k2: the stock tree with stages 300 um apart. The pad's net went
  1.4 mm to a repair buffer and another 1.4 mm to the root at the middle
  of the field (1.90 ns), and the gates hung from unbuffered millimetre
  wires.
- k3: a trunk of sg13g2_buf_16 stages about 350 um apart from the pad
  along the south channel and up the spine, one register tap near the
  middle, the clock gates and the lanes on taps of their own. One
  register tree over the whole field still crossed the upper bank
  column, with a 750 um leaf wire (0.51 ns) to the registers above
  bank 7.
- k4: the register trees split at y = 1470 um and x = 1294 um into
  south, northwest and northeast, and each SRAM clock pin driven through
  one buffer from the level above its bank read register's leaf.
- k5: the northeast region split again at y = 2030 um, and every tap
  placed at the middle of its loads, found by query.
- k6: as k5, with repeated stages on the spot at the taps near the pad
  (0.1 ns each) to bring the early regions level.

.. list-table:: clk_core arrival at the slow corner (ns), placement parasitics
   :header-rows: 1

   * - Trial
     - Registers (earliest to latest)
     - Bank output registers
     - Lane clock pins
     - SRAM clock pins
   * - k1
     - 3.57 to 4.11
     - 3.47 to 3.89
     - 2.71 to 3.13
     - 2.58 to 2.95
   * - k2
     - 2.96 to 3.74
     - 3.00 to 3.65
     - 2.48 to 2.92
     - 2.35 to 2.87
   * - k3
     - 2.40 to 3.55
     - 2.01 to 3.51
     - 2.09 to 2.26
     - 2.27 to 2.33
   * - k4
     - 2.40 to 3.69
     - 2.51 to 3.62
     - 2.09 to 2.26
     - 2.81 to 3.24
   * - k5
     - 2.81 to 3.38
     - 2.43 to 3.38
     - 2.09 to 2.26
     - 3.03 to 3.32
   * - k6
     - 2.81 to 3.38
     - 2.94 to 3.38
     - 2.09 to 2.26
     - 3.03 to 3.32

With the lane's own tree of 0.86 to 1.10 ns (its slow timing view), the
lane registers of k6 come at 2.95 to 3.36 ns, so every clk_core register
lies between 2.81 and 3.38 ns: 0.57 ns of skew under the 3.5 ns cap. The
SRAM clock pins trail their bank's registers by up to 0.1 ns rather than
lead them. These figures rest on placement parasitics before timing
repair; the routed figures come from chip_r5.

In the same trials the ``clk_link`` tree put the 36 link output
registers and the cloned ``link_clk_fwd`` inverter on leaf nets of one
depth (eight stages from the pad), so that part of the plan needs no
hook.
