Runs
====

One row per run that reached a stage worth recording. Slack is the
slow-corner setup figure unless the column says otherwise. Records of
the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lane_r1
     - vtx_lane
     - 6fd7452
     - GDS and abstracts, sign-off without the bench
     - +0.57 func, -8.98 shift
     - 0 func
     - +0.044 (fast)
     - 0
     - 0
     - 115,766
     - lane_r1.rst
   * - chip_r1
     - vtx_chip
     - this record's commit
     - detailed placement, scan stitched
     - +0.82 core, +0.54 pix, +6.85 link
     - 0 (ideal-clock link outputs aside)
     - not run
     - not run
     - not run
     - 2,434,758 with macros
     - chip_r1.rst
   * - chip_r2
     - vtx_chip
     - this record's commit
     - global route (stock clock tree)
     - +0.31 core func; -2.42 flow report (recovery)
     - -77.63 flow report
     - 36 endpoints (flow report)
     - 0 (1 before the clearance change)
     - not run
     - 
     - chip_r2.rst
   * - chip_r3
     - vtx_chip
     - this record's commit
     - GDS, sign-off without the bench
     - -1.09 func (crossbar)
     - 
     - -0.41 shift
     - 0
     - 0 router; LVS clean
     - 2,511,340 with macros
     - chip_r3.rst
   * - clock_trials
     - vtx_chip
     - fb7331a
     - clock tree only, on chip_r4's placement (four trials)
     - not run
     -
     - not run
     - not run
     - not run
     -
     - clock_trials.rst
   * - power_r1
     - both
     - 0942733
     - power and IR drop on lane_r1 and chip_r4
     - not run
     -
     - not run
     - not run
     - not run
     -
     - power_r1.rst
