Release 1.2: lane_r26, chip_r31, eco_r16 and metal_r17
======================================================

The release run of commit edf980e: the design of lane_r25, chip_r30,
eco_r15 and metal_r16 (``runs/ring_r1.rst``), with spare cells in the base
of both levels and the fourth level, the metal-only change. A fresh clone
of the commit, ``build/`` a link to an empty folder under ``/var/cache``,
an empty ``HOME``, four flow threads and eight sign-off jobs, and nothing
else running on the machine (15 cores, 48 GiB):

.. code-block:: text

    make signoff RELEASE=1      17:40 to 00:07 UTC, 387 minutes
    make handoff                00:08 to 00:12, 3 min 43 s

``make signoff`` built the lane, the frozen chip, the late-change chip and
the metal-only chip from the committed files, ran ``signoff run
--release`` on each level, then the own checks on the three chips, and
exited 0. Its verdict lines:

.. code-block:: text

    vtx_lane: SIGNOFF PASS vtx_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    vtx_chip: SIGNOFF PASS vtx_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
    vtx_chip_eco: SIGNOFF PASS vtx_chip_eco: 31 passed; not applicable: lock, rebuilt, faults
    vtx_chip_metal: SIGNOFF PASS vtx_chip_metal: 31 passed; not applicable: lock, rebuilt, faults
    own checks, frozen chip: passed (12 passed, 0 failed)
    own checks, eco chip: passed (8 passed, 0 failed)
    own checks, metal chip: passed (8 passed, 0 failed)

The lock check reads not applicable in a clone. The record check passed
at every level (16 of 16 figures each), against ``runs/signoff.csv`` from
lane_r25, chip_r30, eco_r15 and metal_r16. The final netlists of the
frozen, late-change and metal-only chips are byte-identical to those of
the record runs, and every flow stage stamp of the lane and the frozen
chip equals the record build's, so the figures below equal theirs.

Times in the run (UTC): lane signed off 18:05, frozen chip flow to filled
GDS 21:04, frozen chip signed off 21:44 (beside the late change's flow),
late-change flow to its final reports 22:49, metal-only flow 23:08,
late-change chip signed off 23:27 (beside the metal-only flow's end),
metal-only chip signed off 23:58, own checks done 00:07.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_r26
     - chip_r31
     - eco_r16
     - metal_r17
   * - setup, func, slow
     - +0.492 ns
     - +0.136 ns
     - +0.135 ns
     - +0.136 ns
   * - hold, func, fast
     - +0.044 ns
     - +0.080 ns
     - +0.080 ns
     - +0.080 ns
   * - setup, shift, slow
     - +3.706 ns
     - +7.250 ns
     - +7.249 ns
     - +7.249 ns
   * - hold, shift, fast
     - +0.044 ns
     - +0.055 ns
     - +0.055 ns
     - +0.055 ns
   * - clock slew, typical
     - 50.4 ps
     - 112.7 ps
     - 112.7 ps
     - 112.7 ps
   * - ``clk_pix`` port skew, slow
     - (no such port)
     - 0.416 ns
     - 0.416 ns
     - 0.416 ns
   * - link outputs, setup and hold, slow
     - (no such port)
     - +1.823 ns, +2.456 ns
     - +1.823 ns, +2.455 ns
     - +1.823 ns, +2.455 ns
   * - IR drop, VDD and VSS
     - 0.048%, 0.041%
     - 0.532%, 0.493%
     - 0.539%, 0.499%
     - 0.539%, 0.499%
   * - power, workload
     - 2.58 mW
     - 144.46 mW
     - 144.94 mW
     - 144.95 mW
   * - cell area
     - 111,825 um2
     - 472,586 um2
     - 478,782 um2
     - 478,782 um2
   * - wire length
     - 0.232 m
     - 3.284 m
     - 3.361 m
     - 3.370 m
   * - coverage, lines and branches
     - 99.6%, 98.5%
     - 98.9%, 97.5%
     - 98.9%, 97.3%
     - 98.9%, 97.3%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20

Every mode and corner is in the README's tables. The mutants that survive
are those the README lists: chip 4 and 10 at the frozen chip and the late
change, and 21 as well at the metal-only change.

Own checks
----------

Frozen chip (``tests/own_checks.sh``): ``clk_core`` insertion 2.651 ns
(2.784 ns with the 5% derate), skew 0.550 ns over 6,429 registers
(0.577 ns), every SRAM clock within its 0.3 ns lead; 12 of 12 passed.
The late-change chip and the metal-only chip: 8 of 8 each. The figures of
all three equal those of chip_r30, eco_r15 and metal_r16 in
``runs/ring_r1.rst``. ``make own-checks-bad`` was not run on this build.

Hand-off
--------

``make handoff`` wrote eleven views of each of the four levels into
``build/handoff`` (GDS, LEF, Liberty and SPEF at three corners, netlist,
SDC of both modes) with their ``MANIFEST.sha256``. The GDS checksums:

.. code-block:: text

    c830eb9e3ec872cc62c348e282d2a16b413fd0144e1eb98f1d7fd4f9ee8b087d  vtx_lane.gds
    cda280fb4b6ddcca7ab860c01f450882c6a05d0750c7d42dd08e8e85aa1803a1  vtx_chip.gds
    2132cc536993e3a37dbe7b8a87397fad600a59f18f3579e02b5e8976de2ef821  vtx_chip_eco.gds
    7a2e910072853beaf72ed7e10ebbd3236c3e9139721c8333b73008eb05cb985d  vtx_chip_metal.gds

The GDS files were not compared with the record build's.
