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
