Release 1.1: lane_r20, chip_r20 and eco_r5
==========================================

The release run of commit c52b9c7, tagged ``v1.1``: the floorplan with the
gaps between the bank pairs hard-blocked (54cc45d) and the ECO script that
buffers a new net left over its limit (3a5fa4f). A fresh clone of the
commit, ``build/`` a link to an empty folder under ``/var/cache``, an empty
``HOME``, four flow threads and eight sign-off jobs, and nothing else
running on the machine (15 cores, 48 GiB):

.. code-block:: text

    make signoff RELEASE=1      20:21 to 22:55 UTC, 153 minutes
    make handoff                22:55 to 22:56, 54 seconds

``make signoff`` built the lane, the frozen chip and the ECO chip from the
committed files, ran ``signoff run --release`` on each level, then the own
checks on both chips, and exited 0. Its verdict lines:

.. code-block:: text

    vtx_lane: SIGNOFF PASS vtx_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    vtx_chip: SIGNOFF PASS vtx_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
    vtx_chip_eco: SIGNOFF PASS vtx_chip_eco: 31 passed; not applicable: lock, rebuilt, faults
    own checks, frozen chip: passed (10 passed, 0 failed)
    own checks, eco chip: passed (7 passed, 0 failed)

The lock check reads not applicable in a clone. The record check passed
at every level (16 of 16 figures), against ``runs/signoff.csv`` from
lane_r19, chip_r19 and eco_r4. The final netlists of all three levels and
the chip flow's route report are byte-identical to those of the record
runs, so the figures below equal theirs.

Times in the run (UTC): lane signed off 20:31, chip flow to filled GDS
21:30, chip signed off 21:56 (beside the ECO flow), ECO flow to filled GDS
22:29, ECO signed off 22:52, own checks done 22:55.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_r20
     - chip_r20
     - eco_r5
   * - setup, func, slow
     - +0.616 ns
     - +0.117 ns
     - +0.117 ns
   * - hold, func, fast
     - +0.065 ns
     - +0.100 ns
     - +0.097 ns
   * - setup, shift, slow
     - +3.612 ns
     - +7.265 ns
     - +7.265 ns
   * - hold, shift, fast
     - +0.065 ns
     - +0.100 ns
     - +0.094 ns
   * - clock slew, typical
     - 50.0 ps
     - 130.0 ps
     - 130.0 ps
   * - ``clk_pix`` port skew, slow
     - (no such port)
     - 0.401 ns
     - 0.401 ns
   * - link outputs, setup and hold, slow
     - (no such port)
     - +1.845 ns, +2.407 ns
     - +1.844 ns, +2.406 ns
   * - IR drop, VDD and VSS
     - 0.046%, 0.039%
     - 0.514%, 0.474%
     - 0.521%, 0.481%
   * - power, workload
     - 2.52 mW
     - 144.09 mW
     - 144.63 mW
   * - cell area
     - 110,720 um2
     - 462,893 um2
     - 468,935 um2
   * - wire length
     - 0.231 m
     - 3.003 m
     - 3.089 m
   * - coverage, lines and branches
     - 98.9%, 97.8%
     - 98.7%, 97.3%
     - 98.7%, 97.1%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

Every mode and corner is in the README's tables. The chip's mutant
analysis finished in this run (1,069 s) and set mutant 10 aside by rule;
the one survivor is 21 (the pixel clock multiplexer's test select). On the
ECO chip the analysis did not set mutant 10 aside, so 10 and 21 survive,
as on eco_r2 and eco_r4. The ECO's frozen check found no change in ports,
outline, pins, pin order, placement, clock tree or the four top layers;
its goals read 396 cells added and none moved, resized or removed.

From the chip flow's own route report (``6_routes.rpt``): 3.015 m of
signal and clock wire, 51 detoured nets (over 2.5 times their pin box and
over 200 um), 5,411 buffers, the longest buffer chain 11 and the longest
string of single-load buffers 3.

Own checks
----------

Frozen chip (``tests/timing``, both netlists with their SPEF): ``clk_core``
insertion 2.481 ns (2.605 ns with the 5% derate), skew 0.463 ns over 6,372
registers, each lane's own tree 0.851 ns, every SRAM clock within its
0.3 ns lead; flat hold +0.100 ns (func, fast) and +0.090 ns (shift, fast,
on a path inside lane 0 that sign-off times at ``vtx_lane``). IR sum
0.526% (VDD) and 0.466% (VSS); current density at most 0.681 of the limit
(chip, Via4) and 0.381 (lane, Via1). Pad list, routed layers, the scan
flush of every chain and the four-state runs passed at both levels.

ECO chip: insertion 2.577 ns (2.706 ns), skew 0.559 ns over 6,416
registers, flat hold +0.097 ns (func) and +0.090 ns (shift), IR sum 0.533%
and 0.473%, current density 0.691 (Via4); pad list, routed layers, the
scan flush (chain 22 included) and the four-state run passed.

The ECO chip's skew was traced on this run's clock arrivals
(``clock_pins.txt`` of ``tests/timing``) and final netlist. The ECO hangs
its 44 new flops on seven new ``sg13g2_buf_16`` leaves, each under a
parent net of the register tree at the same depth as that parent's
other leaves, but placed beside the new flops, at the end of a new
branch of the parent net. Their flops arrive 0.05 to 0.13 ns after those
of their sibling leaves; the latest, ``u_sched.reissue_table[25]``, at
2.577 ns, sets the spread against the earliest bank read register
(2.018 ns). Without the new flops the spread is that of the frozen chip.
The ECO script was not changed.

After the run, ``make own-checks-bad`` on the release build fed each own
check its broken inputs: all seven steps passed (40 cases, exit 0, in
6 minutes).

Hand-off
--------

``make handoff`` wrote eleven views of each level into ``build/handoff``
(GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes)
with their ``MANIFEST.sha256``. The GDS checksums:

.. code-block:: text

    72a469b8544e964f04b5991c3c44f40376c191abe1e9098a97e4de7c71584978  vtx_lane.gds
    a3a63a4a4662efe6b51593b031ab4faa306b74a8c039ef7633842bd37d8a33ba  vtx_chip.gds
    7116a0dc5cdd0915a23beaede40dbc94e7dd60da827c08ad1bbe70d88a1a6e15  vtx_chip_eco.gds

These differ from the record build's GDS. For the lane, ``cmp`` shows the
same size and 306 differing bytes, all in groups of three at the time
fields of the library and structure headers; the two chips' GDS were not
compared byte by byte.
