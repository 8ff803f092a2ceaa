Core ring loops 5 um apart: lane_r25, chip_r30, eco_r15 and metal_r16
======================================================================

The core ring's two 15 um loops stood 2 um apart. On TopMetal2 their
lower and upper sides ran side by side over about 2,520 um, and the kit's
recommended rule TM2.bR asks 5 um beside a line wider than 5 um over a
parallel run of more than 50 um. The kit's rules with the recommended ones
on marked each side once, at (1599.84, 342.38) and (1599.84, 2859.28) um,
in ``vtx_chip`` at all three chip levels. Sign-off runs the kit's main and
extra rules with the recommended ones off, and did not show it.

Change
------

``flow/vtx_chip/pdn.tcl`` (0d3134c): ring spacing 5.0 um (was 2.0) and the
inner loop 2.0 um off the core (was 4.5). The outer loop moves 0.5 um
outward and stays 5.0 um from the pads' TopMetal1. With the inner loop
1.5 um off the core it would have come within 4.8 um of the last TopMetal2
strap at the top, a 4 um line over 2,500 um beside it; at 2.0 um that space
is 5.3 um. A scan of the floorplan's 214 TopMetal2 grid shapes, not
committed, found no pair with one line wider than 5 um closer than 5 um
over a run of more than 50 um.

TopMetal2 near the lower core edge on chip_r30 (um):

====================  ====================  ====================
Shape                 old (y from, to)      chip_r30 (y from, to)
====================  ====================  ====================
outer loop, ``VDD``   326.38, 341.38        325.88, 340.88
inner loop, ``VSS``   343.38, 358.38        345.88, 360.88
first strap, ``VSS``  374.48, 378.48        374.48, 378.48
====================  ====================  ====================

.. image:: chip_r30_ring_corner.png

The picture (``flow/vtx_chip/ring_picture.py`` on chip_r30's filled GDS)
shows the south-west corner from (300, 300) to (420, 420) um: TopMetal2
hatched blue, TopMetal1 red, TopVia2 black.

Check
-----

``tests/drc/recommended.py`` runs the kit's DRC runner, unchanged, on the
tables that hold its recommended rules (topmetal2, mim, npnsubstratetie)
with those rules on, and fails on any marker of TM2.bR, MIM.gR or the
three npn rules. On plain rectangles, and on chip_r30 with a TopMetal2
strip that brings its lower loops back to 2 um apart, the kit's deck gives
no TM2.bR marker: it reads two wide lines as shielding each other. The
check therefore also runs ``tests/drc/tm2_wide_space.drc``, the rule as
the kit states it with a transparent separation check, which marks that
copy of chip_r30 once, at (1599.84, 341.88) um.

Bad inputs (``tests/drc/run_bad_inputs.sh``, 5 of 5 as expected on
chip_r30's GDS): a 4 um line 2 um beside a 10 um one (rejected by both
decks), two 10 um lines 2 um apart (rejected by the project's deck only),
the same lines 6 um apart (passes), no file (rejected) and the chip with
its lower loops 2 um apart (rejected). CI runs the first four.

Runs
----

All from one ``make signoff RECORD=1`` run of 3078e31 (0d3134c's flow),
09:29 to 14:09 UTC for the lane and the frozen chip, with CI on the
machine from 11:46 to 12:08.

lane_r25: the lane rebuilt from an empty build folder, SIGNOFF PASS with
its record written again; every figure equals lane_r23's, so
``runs/signoff.csv`` did not change. Recommended rules: no marker.

chip_r30: SIGNOFF PASS, 30 passed, record written. The ring's via stacks
under the TopMetal1 sides moved 2.5 um, and routing, repair and the route
ECO came out different from chip_r28:

==========================  ==============  ==============
Figure                      chip_r28        chip_r30
==========================  ==============  ==============
setup, func slow (ns)       +0.103          +0.136
hold, func fast (ns)        +0.107          +0.080
hold, shift fast (ns)       +0.101          +0.055
cell area (um2)             479,484         472,586
wire length (um)            3,297,010       3,284,296
power (mW, typ)             144.46          144.46
IR drop VDD / VSS           0.532 / 0.499%  0.532 / 0.493%
clock slew (ps, typ)        109.5           112.7
==========================  ==============  ==============

The worst setup path is ``u_pix_fifo.rd_binary[2]`` to ``u_cfg.slot[33]``,
and the worst hold, in shift mode at the fast corner, is the scan path
``u_pix_fifo.g_entry[1].word[41]`` to ``g_entry[5].word[41]``/SCD.
Recommended rules on the filled GDS: no marker from either deck.

Own checks on chip_r30 and lane_r25 (``tests/own_checks.sh``, 63ae9a8,
9 min 23 s): 12 of 12 passed. Flat timing: setup +0.137 ns (func) and
+3.706 ns (shift, a lane path) at slow, hold +0.080 ns (func) and
+0.055 ns (shift) at fast; ``clk_core`` insertion 2.651 ns (2.784 ns
with the derate), skew 0.550 ns over 6,429 registers (0.577 ns), each
lane's tree 0.846 ns. IR summed over both levels: VDD 0.536%, VSS 0.471%.
Current density: 0.691 of the limit (chip, Via4), 0.431 (lane, Via1).
Scan flush 25 of 25, four-state runs 9 of 9 (lane) and 4 of 4 (chip),
pad list and routed layers as the database; recommended rules: no marker
in the lane or the chip.

eco_r15: the late change on chip_r30, by the same ECO script: 408 cells
added, none moved, resized or removed, 872 nets rerouted. SIGNOFF PASS,
31 passed, record written: setup +0.135 ns (func, slow), hold +0.055 ns
(shift, fast), +0.080 ns (func, fast), 144.94 mW, IR drop 0.539% (VDD)
and 0.499% (VSS), clock slew 112.7 ps; recommended rules: no marker.
Own checks (``tests/own_checks.sh eco``): ``clk_core`` insertion
2.652 ns (2.785 ns with the derate), skew 0.551 ns over 6,473 registers
(0.579 ns), IR summed 0.542% and 0.477%, current density 0.700 of the
limit (Via4).

metal_r16: the metal-only change on eco_r15, by the same change step:
91 edits, 93 nets change their pins (88 and 90 on eco_r13), base layers
identical to eco_r15's; recommended rules on its filled GDS: no marker.
The sign-off configuration's ``nets_rerouted`` goal is now 93. SIGNOFF
PASS, 31 passed, record written: setup +0.136 ns (func, slow; the same
pixel FIFO to ``u_cfg`` path as chip_r30, where metal_r15 had +0.054 ns),
hold +0.055 ns (shift, fast), 144.95 mW, 33,316 cells over both levels.
The sign-off run ended at 16:40 UTC; ``make signoff`` was then stopped
before its own checks, and the metal-only own checks were run on their
own.
The own checks on eco_r15 passed, 8 of 8 (7 min 31 s), scan flush 26 of
26 and four-state runs 4 of 4 among them.
Own checks on metal_r16 (``tests/own_checks.sh metal``): 8 of 8 passed,
``clk_core`` insertion 2.650 ns (2.782 ns with the derate), skew 0.548 ns
over 6,473 registers (0.576 ns), scan flush 26 of 26 through the used
spare flops' chain links, four-state runs 4 of 4, recommended rules: no
marker.
