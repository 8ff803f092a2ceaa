chip_r5: the placed clk_core trunk, to GDS
==========================================

chip_r5 took the chip from synthesis to GDS with commit 4732545: the
crossbar select registered at the crossbar, the ``clk_core`` trunk with
taps per region (``clock_trunk.tcl``, trials in clock_trials.rst), the SRAM
clock pins hung beside their banks (``clock_sram.tcl``), a shift-mode hold
repair after the tree (``clock_shift_hold.tcl``), and an antenna diode beside
every lane pin and every gate a lane drives (``route_antenna.tcl``, 1,450
diodes). The lane views came from the lane rebuilt at the start of the
session from the same commit.

The flow ran clean: global routing with no overflow (Metal2 16%, Metal3
15% used), detailed routing with no violation, no antenna violation after
the router's own repair.

The written netlist was not legal Verilog: each trunk and SRAM clock
buffer's output net had the buffer's own name. We renamed those 58 nets in a
copy of the final database and netlist (a one-off script outside the
flow), ran sign-off on that copy, and fixed the hooks for chip_r6, which is
otherwise the same run. Sign-off was stopped before LVS and DRC, which
chip_r6 runs.

What it showed
--------------

- structure, equiv, rtl and parasitics now read the final netlist and
  pass; their chip_r3 rows are gone.
- Setup misses by 0.73 ns at the slow corner on 7 endpoints, all from the
  lanes' ``sent`` outputs (2.47 ns clock-to-output under 196 fF) into the
  16-bit frames-sent counter. The crossbar paths that missed by 1.09 ns
  in chip_r3 now pass.
- Hold misses by 0.056 ns on 2 to 4 SRAM data pins (``wr_data`` into
  ``A_DIN``) in both modes, and the shift-mode misses of chip_r3 on the
  pixel FIFO synchronizers are gone.
- electrical: 56 pins over 300 fF (the bank output registers and a
  few repair buffers), 9 SRAM inputs over their slew limit, and 8 clock
  drivers and 4 repair buffers with 16 to 32 loads against 8.
- clocks: clock slew of 256 ps at 23 bank output register pins (typical
  corner, limit 150 ps).
- crossings: 23 unlisted crossings, and the lane pins where the chip
  reset and credits end. The top bit of each pixel FIFO pointer is merged
  with the binary count's, and the lanes' own synchronizers sit behind
  their outline. The configuration now lists both.
- gatesim: every run fails at about 11 ns, before the reset has acted:
  the pixel FIFO's Gray-pointer assertion sees the random start state at
  the first clock edge, because a reset held low from time zero gives no
  falling edge in simulation.
- bench 16 of 18 items and coverage pass; mutants catch 24 of 30 (80%,
  85% needed).
- power and IR drop, grid, placement, antenna, macros, sdc,
  constrained and exceptions pass.

::

    FAIL  slack        35 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.72956 ns, u_core.u_lane1/sent to
           u_core.u_status.frames_sent[15]$_DFF_PN0_/D; 7 of 5049 endpoints miss
      fail hold/func/slow_1p08V_125C: -0.055723 ns, u_core.u_writer.wr_data[56]$_DFF_PN0_/Q
           to u_core.u_bank5.u_sram.u_macro/A_DIN[56]; 2 of 5013 endpoints miss
    OPEN  electrical   1 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 56 pins over; worst
           u_core.u_bank4.dout[40]$_DFF_PN0_/Q 387.2 fF (at most 300)
      fail fanout/func/slow_1p08V_125C: 8 pins over; worst
           clkbuf_0_clktrunk_registers_northwest_4/X 32 (at most 8)
    OPEN  clocks       11 of 13 items passed
      fail slew/func/typ_1p20V_25C: 256.41 ps (at most 150), u_core.u_bank7.dout[21]$_DFF_PN0_/CLK

Clock arrival
-------------

Read from the flow's own extraction of the final database (the
``chiplat`` reading used in clock_trials.rst, slow Liberty, not the
sign-off's max RC), the trunk put every top ``clk_core`` register between
1.95 and 2.52 ns from the pad. The lane clock pins come at 1.42 ns, so the
lane registers fall between 2.28 and 2.52 ns with the lane's own tree
from its slow view. That is a spread of 0.58 ns and a latest arrival of
2.52 ns. The trunk stages were sized on placement parasitics, which put
the same registers about 0.9 ns later. Sign-off's slow corner with max RC
put the northeast registers at 2.78 ns.

Fixes taken into chip_r7
------------------------

- The lanes' ``sent`` outputs are registered at the top before the
  counter (interface: frames sent now counts two cycles after the event).
- The functional and shift constraints state the fanout limit of 8 and
  the 0.3 pF load limit for every pin, which repair otherwise reads only
  from Liberty defaults.
- After the tree, every clock driver with more than eight loads is cloned
  in place and its loads shared out (``clock_fanout.tcl``).
- The hold margin goes from 0.05 to 0.1 ns.

Not run: LVS and DRC of this database, and the own flat timing, IR sum
and current density scripts.
