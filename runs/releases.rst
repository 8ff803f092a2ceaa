Releases
========

A clone of the repository carries no tags, so each release is named here by
its commit. Every release was built by one ``make signoff RELEASE=1`` run of
that commit on a clean checkout, with an empty build folder and an empty
``HOME``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Release
     - Commit
     - Runs (lane, frozen chip, late change, metal-only change)
     - Record
   * - 1.0
     - 60cc71d
     - lane_r18, chip_r18, eco_r2
     - ``runs/release_1.rst``
   * - 1.1
     - c52b9c7
     - lane_r20, chip_r20, eco_r5
     - ``runs/release_2.rst``
   * - 1.2
     - edf980e
     - lane_r26, chip_r31, eco_r16, metal_r17
     - ``runs/release_3.rst``
