Release 1.0: lane_r18, chip_r18 and eco_r2
===========================================

The release run of commit 60cc71d, tagged ``v1.0``. A fresh clone of the
commit, ``build/`` a link to an empty folder, an empty ``HOME`` and nothing
else running on the machine (15 cores, 48 GiB):

.. code-block:: text

    make signoff RELEASE=1      09:14 to 11:27 UTC, 133 minutes
    make handoff                11:27 to 11:28, 65 seconds

``make signoff`` built the lane, the frozen chip and the ECO chip from the
committed files and ran ``signoff run --release`` on each level, then the
own checks on both chips. Its verdict lines:

.. code-block:: text

    vtx_lane: SIGNOFF PASS vtx_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    vtx_chip: SIGNOFF PASS vtx_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
    vtx_chip_eco: SIGNOFF PASS vtx_chip_eco: 31 passed; not applicable: lock, rebuilt, faults
    own checks, frozen chip: passed (10 passed, 0 failed)
    own checks, eco chip: passed (7 passed, 0 failed)

The lock check reads not applicable in a clone. The record check passed
at every level: the figures of all three levels equal, within 0.1%, those
in ``runs/signoff.csv`` from lane_r16, chip_r17 and eco_r1, so the flow
rebuilt the same layouts.

Times in the run (UTC): lane signed off 09:24, chip flow to filled GDS
10:18, chip signed off 10:40 (beside the ECO flow), ECO flow done 10:56, ECO
signed off 11:24, own checks done 11:27.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_r18
     - chip_r18
     - eco_r2
   * - setup, func, slow
     - +0.616 ns
     - +0.214 ns
     - +0.215 ns
   * - hold, func, fast
     - +0.065 ns
     - +0.100 ns
     - +0.100 ns
   * - setup, shift, slow
     - +3.612 ns
     - +7.287 ns
     - +7.276 ns
   * - hold, shift, fast
     - +0.065 ns
     - +0.100 ns
     - +0.087 ns
   * - clock slew, typical
     - 50.0 ps
     - 120.8 ps
     - 121.6 ps
   * - IR drop, VDD and VSS
     - 0.046%, 0.039%
     - 0.514%, 0.474%
     - 0.524%, 0.482%
   * - power, workload
     - 2.52 mW
     - 143.95 mW
     - 144.44 mW
   * - cell area
     - 110,720 um2
     - 462,111 um2
     - 468,155 um2
   * - wire length
     - 0.231 m
     - 3.011 m
     - 3.081 m
   * - coverage, lines and branches
     - 98.9%, 97.8%
     - 98.7%, 97.3%
     - 98.7%, 97.1%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

Every mode and corner is in the README's tables. The ECO's frozen check
found no change in ports, outline, pins, pin order, placement, clock tree
or the four top layers; its goals read 395 cells added and none moved,
resized or removed. Mutant 94, which survived eco_r1, was caught; the ECO
survivors are 10 (``desc_base`` without reset) and 21 (the pixel clock
multiplexer's test select), as on the frozen chip, where the analysis set
10 aside by rule.

From the chip flow's own reports (``6_routes.rpt``): 3.024 m of signal and
clock wire, 62 detoured nets, 5,400 buffers, the longest buffer chain 12
and the longest string of single-load buffers 5.

Own checks
----------

Frozen chip (``tests/timing``, both netlists with their SPEF): ``clk_core``
insertion 2.571 ns (2.699 ns with the 5% derate), skew 0.492 ns over 6,372
registers, each lane's own tree 0.851 ns, every SRAM clock within its
0.3 ns lead; flat hold +0.100 ns (func, fast) and +0.090 ns (shift, fast,
on a path inside lane 0 that sign-off times at ``vtx_lane``).
IR sum 0.524% (VDD) and 0.465% (VSS); current density at most 0.678 of the
limit (chip, Via4) and 0.381 (lane, Via1). Pad list, routed layers, the
scan flush of every chain and the four-state runs passed at both levels.

ECO chip: insertion 2.572 ns, skew 0.493 ns over 6,416 registers, flat hold
+0.0995 ns (func) and +0.087 ns (shift), IR sum 0.531% and 0.471%, current
density 0.687 (Via4); pad list, routed layers, the scan flush (chain 22
included) and the four-state run passed.

After the run, ``make own-checks-bad`` on the release build failed one of
its cases: ``bank_slow`` gives bank 0's output registers a clock net of a
thousand times its resistance and expected the check to report a lead of
0.4 to 0.9 ns. The check did fail that input, with a lead of 1.56 ns, so
the case's pattern was too narrow. The case now accepts any lead over the
limit, and a second ``make own-checks-bad`` passed all seven steps (40
cases).

Hand-off
--------

``make handoff`` wrote eleven views of each level into ``build/handoff``
(GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes)
with their ``MANIFEST.sha256``. The GDS checksums:

.. code-block:: text

    3a0832497c11fa016d1c9452d5b7029cc380396b7c735d7be51a33265aeaf4f0  vtx_lane.gds
    530c80be35f71c8198842b533f322e94e21c4f1298b1bf4187b091dd8b6eda46  vtx_chip.gds
    e6a45e7427b3c7728164559fb2f6dad4715a2bcbd598c1d27f2d26d228dabbc1  vtx_chip_eco.gds

An earlier start of the same release run stopped when the machine
restarted, after the lane's sign-off and the chip flow; its chip netlist
was byte-identical to chip_r17's. Nothing of it is used here.
