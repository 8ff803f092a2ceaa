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
   * - lane_s3
     - vtx_lane
     - fee199a
     - GDS and abstracts, full sign-off
     - +0.57 func
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 115,770
     - chip_r6.rst (lane figures)
   * - chip_r5
     - vtx_chip
     - 4732545
     - GDS, sign-off on a renamed copy without LVS and DRC
     - -0.73 func
     - -1.91
     - -0.056
     - 0
     - 0 router
     -
     - chip_r5.rst
   * - chip_r6
     - vtx_chip
     - 1ca5283
     - GDS, full sign-off
     - -0.73 func
     - -1.91
     - -0.056
     - 0
     - density rules only (no fill)
     -
     - chip_r6.rst
   * - chip_r7
     - vtx_chip
     - 70a90df, with fill_1 and fill_2 only and a 0.3 pF limit (record)
     - GDS, full sign-off
     - -0.34 func
     - -3.08
     - -0.033
     - 0
     - not finished at this record (unfilled)
     -
     - chip_r7.rst
   * - chip_r8
     - vtx_chip
     - trial on chip_r7
     - filler cells, seal ring and fill; DRC only
     - not run
     -
     - not run
     - 0
     - 0 (density included)
     -
     - chip_r7.rst
   * - lane_tree
     - vtx_lane
     - 23751de
     - trial of the placed clock tree on lane_s3's placement, to GDS
     - +0.65 (flow)
     - 0
     - not run
     - 0
     - not run
     -
     - lane_tree.rst
   * - lane_r10
     - vtx_lane
     - 3c1a3a5 (clock pins at 0.1 ns input slew)
     - GDS and abstracts; SIGNOFF PASS with the bench of a9e41e0 (recorded)
     - +0.625 func
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 110,670
     - chip_r10.rst
   * - chip_r10
     - vtx_chip
     - 3c1a3a5
     - filled GDS, full sign-off
     - -0.139 func
     - -0.27
     - +0.010
     - 0
     - 0 (density included)
     - 464,544
     - chip_r10.rst
   * - chip_r11
     - vtx_chip
     - ca52e99 (chip_r10's RTL and placement)
     - final report; sign-off timing groups and flat timing only
     - +0.026 func
     - 0
     - -0.053 (slow), -0.041 (fast)
     - 0
     - not run
     -
     - chip_r11.rst
   * - chip_r12
     - vtx_chip
     - 4d13dd8 (frozen RTL), flow of ca52e99
     - filled GDS, full sign-off
     - -0.006 func
     - -0.01
     - -0.164 (slow), -0.097 (fast)
     - 0
     - 0 (density included); 1 antenna net
     -
     - chip_r12.rst
   * - route_repair
     - vtx_chip
     - 1e53fae, on a copy of chip_r7's routed database
     - repair stage and filler cells; no sign-off
     - +0.188 func
     - 0
     - +0.114 (fast)
     - 0
     - 0 router
     -
     - route_repair.rst
   * - lane_r13
     - vtx_lane
     - 287b7c8 (committed flow constraints, buf_16 on the clock pins)
     - GDS and abstracts; SIGNOFF PASS (recorded)
     - +0.616 func
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 110,720
     - this table
   * - chip_r12b
     - vtx_chip
     - 287b7c8 and 9d02d8f, on chip_r12's placement with lane_r10's views
     - filled GDS, full sign-off
     - +0.199 func
     - 0
     - +0.105 (fast)
     - 0
     - 15 (Metal2 width and space, router patches lost); 9,477 router rule misses
     - 460,188
     - chip_r12b.rst
   * - chip_r13
     - vtx_chip
     - fdcc755 with lane_r13's views
     - filled GDS, full sign-off: every check passed but setup
     - -0.436 func
     - -1.024
     - +0.100 (fast)
     - 0
     - 0
     - 462,240
     - chip_r13.rst, chip_r14.rst
   * - chip_r14
     - vtx_chip
     - 3e3dd07 (route ECO stage) with lane_r13's views, on chip_r13's routed database
     - filled GDS, full sign-off: every check passed but the 'tool:' row; recorded
     - +0.221 func
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 462,262
     - chip_r14.rst
   * - lane_r15
     - vtx_lane
     - 287b7c8's lane flow, from an empty build folder on a new build machine; bench of b0627de
     - GDS and abstracts; SIGNOFF PASS, figures equal to lane_r13's
     - +0.616 func
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 110,720
     - chip_r15.rst
   * - chip_r15
     - vtx_chip
     - 643439d (antenna diodes in the route ECO) with lane_r15's views, from an empty build folder
     - filled GDS, full sign-off: every check passed but the 'tool:' row; strict antenna deck clean
     - +0.221 func
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 462,295
     - chip_r15.rst
   * - lane_r16
     - vtx_lane
     - d11fc2e, one ``make signoff`` from a clean checkout and an empty build folder
     - GDS and abstracts; SIGNOFF PASS, figures equal to lane_r15's
     - +0.616 func
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 110,720
     - chip_r16.rst
   * - chip_r16
     - vtx_chip
     - d11fc2e, the same ``make signoff`` run
     - filled GDS; SIGNOFF PASS, every own check passed; figures equal to chip_r15's
     - +0.221 func
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 462,295
     - chip_r16.rst
   * - place_trials
     - vtx_chip
     - d11fc2e's flow with trial placement hooks, in a separate build folder
     - global route (p1 to p4), p4 detailed route
     - -0.046 at global route (p4)
     -
     - not run
     - 0 (p3, p4); 538 (p2)
     - not run
     -
     - place_trials.rst
   * - chip_r17
     - vtx_chip
     - 74c49db (string collapse in the repair stage), rebuild from chip_r16's flow database
     - filled GDS; SIGNOFF PASS with --record (a first run failed only the record check)
     - +0.214 func
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 462,111
     - place_trials.rst, eco_r1.rst
   * - eco_r1
     - vtx_chip_eco
     - a4e2a31's ECO script on chip_r17's database
     - filled GDS; SIGNOFF PASS with --record, own checks passed
     - +0.215 func
     - 0
     - +0.087 (fast, shift)
     - 0
     - 0
     - 468,155
     - eco_r1.rst
   * - lane_r18
     - vtx_lane
     - 60cc71d (release 1.0), clean checkout, empty build folder
     - GDS and views; SIGNOFF PASS with --release
     - +0.616 func
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 110,720
     - release_1.rst
   * - chip_r18
     - vtx_chip
     - 60cc71d (release 1.0), same run
     - filled GDS; SIGNOFF PASS with --release, own checks passed
     - +0.214 func
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 462,111
     - release_1.rst
   * - eco_r2
     - vtx_chip_eco
     - 60cc71d (release 1.0), ECO on chip_r18's database, same run
     - filled GDS; SIGNOFF PASS with --release, own checks passed
     - +0.215 func
     - 0
     - +0.087 (fast, shift)
     - 0
     - 0
     - 468,155
     - release_1.rst
   * - place_trials p5 to p7
     - vtx_chip
     - 47b19b5's flow with trial floorplans, in a separate build folder
     - global route (p5, p6), global placement (p7)
     - not reached
     -
     - not run
     - not converged (p5, p6)
     - not run
     -
     - place_trials.rst
   * - place_trials p8
     - vtx_chip
     - 47b19b5's flow with the pair gaps hard-blocked, in a separate build folder
     - detailed route
     - not judged
     -
     - not run
     - 0
     - not run
     -
     - place_trials.rst
   * - lane_r19
     - vtx_lane
     - 54cc45d, clean checkout, empty build folder
     - GDS and views; SIGNOFF PASS with --record (no release bars)
     - +0.616 func
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 110,720
     - chip_r19.rst
   * - chip_r19
     - vtx_chip
     - 54cc45d, same build
     - filled GDS; SIGNOFF PASS with --record (no release bars), own checks passed
     - +0.117 func
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 462,893
     - chip_r19.rst
   * - eco_r3
     - vtx_chip_eco
     - 54cc45d's ECO script on chip_r19's database, same build
     - filled GDS; SIGNOFF FAIL (one pin over its capacitance limit)
     - +0.111 func
     - 0
     - +0.096 (fast)
     - 0
     - 0
     - 468,920
     - chip_r19.rst
   * - eco_r4
     - vtx_chip_eco
     - 3a5fa4f's ECO script on chip_r19's database, same build
     - filled GDS; SIGNOFF PASS with --record (no release bars), own checks passed (7 of 7)
     - +0.117 func
     - 0
     - +0.094 (fast, shift)
     - 0
     - 0
     - 468,935
     - chip_r19.rst
   * - lane_r20
     - vtx_lane
     - c52b9c7 (release 1.1), clean checkout, empty build folder
     - GDS and views; SIGNOFF PASS with --release
     - +0.616 func
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 110,720
     - release_2.rst
   * - chip_r20
     - vtx_chip
     - c52b9c7 (release 1.1), same run
     - filled GDS; SIGNOFF PASS with --release, own checks passed (10 of 10)
     - +0.117 func
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 462,893
     - release_2.rst
   * - eco_r5
     - vtx_chip_eco
     - c52b9c7 (release 1.1), ECO on chip_r20's database, same run
     - filled GDS; SIGNOFF PASS with --release, own checks passed (7 of 7)
     - +0.117 func
     - 0
     - +0.094 (fast, shift)
     - 0
     - 0
     - 468,935
     - release_2.rst
   * - chip_r21 (trial)
     - vtx_chip
     - c52b9c7 with lane views written without driving cells (not committed), copy of release 1.1's build
     - filled GDS; SIGNOFF FAIL (parasitics on one net; levels and lvs from the trial's build); not taken
     - +0.118 func
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 463,568
     - views_trial.rst
   * - l1 (trial)
     - vtx_chip
     - a2e7d39, copy of release 1.1's build
     - global route; fanout trees before repair, longest buffer chain 7
     - -2.328 (flow, link outputs without propagated clocks)
     - -71.932
     - not run
     - 0
     - not run
     - not read
     - ladder_trial.rst
   * - metal_t1 (trial)
     - vtx_chip_metal
     - c656e35, stand-in base of six spares on eco_r5
     - routed and filled; sign-off frozen, routing, antenna and drc passed, 5 nets rerouted
     - +7.539 (touched path)
     - 0
     - +0.221 (fast, touched path)
     - 0
     - 0
     - not read
     - metal_flow_trial.rst
   * - eco_r6, eco_r7
     - vtx_chip_eco
     - 27906ab, ECO on chip_r20's database
     - filled GDS; sign-off parasitics, slack, clocks, electrical and frozen passed (eco_r7)
     - +0.110 func (eco_r7)
     - 0
     - +0.098 (fast)
     - 0
     - not run
     - not read
     - eco_skew.rst
   * - chip_r22
     - vtx_chip
     - 5352fa7 with release 1.1's lane, lane views without driving cells
     - filled GDS; SIGNOFF FAIL on record only
     - +0.118 func
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - not read
     - views_r22.rst
   * - lane_r21
     - vtx_lane
     - 4b06270's lane flow, first spare base
     - GDS and views; SIGNOFF PASS
     - as lane_r22 (same netlist)
     - 0
     - as lane_r22
     - 0
     - 0
     - 111,994
     - spares_r1.rst
   * - chip_r23
     - vtx_chip
     - 4b06270, on lane_r21
     - filled GDS; SIGNOFF FAIL on record only
     - +0.027 func
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 468,576
     - spares_r1.rst
   * - eco_r8
     - vtx_chip_eco
     - 4b06270, ECO on chip_r23's database
     - filled GDS; SIGNOFF FAIL on record only
     - +0.006 func
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 474,765
     - spares_r1.rst
   * - metal_r1
     - vtx_chip_metal
     - 503d814's change step, on eco_r8's database
     - edit done (64 nets change their pins); route stopped with 24 violations at six spare outputs
     - not reached
     - not reached
     - not reached
     - 0
     - 24 (router)
     - 474,765 (unchanged)
     - spares_r1.rst
   * - lane_r22
     - vtx_lane
     - e8302a3, candidate run on a clean checkout
     - GDS and views without driving cells; SIGNOFF PASS
     - +0.598 func
     - 0
     - +0.067 (fast)
     - 0
     - 0
     - 111,994
     - spares_r1.rst
   * - chip_r24
     - vtx_chip
     - e8302a3, candidate run on a clean checkout, on lane_r22
     - filled GDS; SIGNOFF FAIL on record only (wire length); run stopped in the late change's flow
     - +0.024 func
     - 0
     - +0.103 (fast)
     - 0
     - 0
     - 468,351
     - spares_r1.rst
   * - kt1 (trial)
     - vtx_lane
     - 910249f (spare output keep-outs)
     - detailed route, stopped; 55 violations after six passes
     - not reached
     - not reached
     - not reached
     - 0
     - 55 (router)
     - not read
     - spares_r1.rst
   * - metal_r2 (trial)
     - vtx_chip_metal
     - 7405771, on eco_r8's database
     - filled GDS; SIGNOFF FAIL on slack, electrical (slew) and record
     - -0.332 func
     - -0.332 func
     - +0.101 (fast)
     - 0
     - 0
     - 474,765 (unchanged)
     - metal_r2.rst
   * - chip_r25
     - vtx_chip
     - 8b45e0b (scheduler's spare group beside the links, leaves sized by load), on lane_r22
     - filled GDS; every sign-off check passed, record written (pending row taken out)
     - +0.026 func
     - 0
     - +0.049 (shift, fast)
     - 0
     - 0
     - 470,581
     - spares_r2.rst
   * - eco_r9
     - vtx_chip_eco
     - d8c81f2's late-change script, on chip_r25
     - filled GDS; flow report -0.235 ns, not signed off
     - -0.235 func (flow report)
     - not read
     - not read
     - 0
     - 0
     - not read
     - spares_r2.rst
   * - metal_r3 (trial)
     - vtx_chip_metal
     - 5fb750f's change step, on eco_r9
     - filled GDS; SIGNOFF FAIL on slack, goals (74 nets against 65) and record
     - -0.959 func
     - -2.005 func
     - +0.049 (fast)
     - 0
     - 0
     - unchanged
     - spares_r2.rst
   * - eco_r10
     - vtx_chip_eco
     - 5fb750f (weak start gates buffered), on chip_r25
     - filled GDS; SIGNOFF FAIL on slack (and the record's pending row)
     - -0.107 func
     - -0.107 func
     - +0.049 (fast)
     - 0
     - 0
     - 476,700
     - spares_r2.rst
   * - metal_r4
     - vtx_chip_metal
     - 71cfa25's change step, 172f9d4's goal, on eco_r10
     - filled GDS; SIGNOFF FAIL on slack only (the path of eco_r10)
     - -0.110 func
     - -0.110 func
     - +0.049 (fast)
     - 0
     - 0
     - unchanged
     - spares_r2.rst
   * - eco_r11
     - vtx_chip_eco
     - 6776aa1 (the weakest start gate of each newly failing path buffered, round by round), on chip_r25
     - filled GDS; every sign-off check passed, record written (pending row taken out)
     - +0.027 func
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 476,720
     - spares_r2.rst
   * - metal_r5
     - vtx_chip_metal
     - c3a1ac2, on eco_r11
     - edit done (68 edits, 74 nets); route stopped with one Metal3 short
     - not reached
     - not reached
     - not reached
     - 0
     - 1 (router)
     - unchanged
     - spares_r2.rst
   * - lane_r23
     - vtx_lane
     - 4e7a758 (lane reset by handshake)
     - GDS and views; SIGNOFF PASS, record written
     - +0.492 func
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 111,825
     - reset_r1.rst
   * - chip_r26
     - vtx_chip
     - b24b948 and the route repair after it, on lane_r23
     - detailed route clean; routed-chip repair stopped in its antenna reroute (30,238 violations after the first pass); not signed off
     - -1.70 func before repair, -0.158 after its first setup repair
     - -88.09 before repair
     - -0.05 before repair
     - 0 (after the capacity change; 50 before)
     - 0 after the full reroute, before the antenna reroute
     - not read
     - reset_r1.rst
   * - chip_r27
     - vtx_chip
     - this row's commit (8bed684 with the route ECO's extractions read alone), on lane_r23
     - final database; timing checks of sign-off only: setup and clock slew fail
     - -0.064 sign-off func (2 endpoints); +0.009 flow's final report
     - -0.086 sign-off
     - +0.108 sign-off
     - 0
     - 0 (router)
     - not read
     - reset_r1.rst
   * - chip_r28
     - vtx_chip
     - 34f6576 (route ECO: faster delay cells where hold allows, split clock leaves), on lane_r23
     - GDS with fill; SIGNOFF PASS, record written
     - +0.103 sign-off func
     - 0
     - +0.101 sign-off (shift, fast)
     - 0
     - 0
     - 479,484
     - reset_r1.rst
   * - eco_r12
     - vtx_chip_eco
     - 34f6576, on chip_r28
     - GDS with fill; sign-off failed fanout alone (a clock leaf of 9 loads)
     - +0.105 sign-off func
     - 0
     - +0.100 sign-off
     - 0
     - 0
     - 485,602
     - reset_r1.rst
   * - eco_r13
     - vtx_chip_eco
     - faceab5, on chip_r28
     - GDS with fill; SIGNOFF PASS, record written
     - +0.080 sign-off func
     - 0
     - +0.100 sign-off (shift, fast)
     - 0
     - 0
     - 485,742
     - reset_r1.rst
   * - metal_r6
     - vtx_chip_metal
     - b24b948's change step, on eco_r12
     - GDS; sign-off (no record) failed slack and electrical
     - -6.98 sign-off func
     - not read
     - +0.098 sign-off
     - not read
     - 0 (router)
     - not read
     - reset_r1.rst
   * - metal_r7
     - vtx_chip_metal
     - change step with spares within 250 um, every input on the signal, on eco_r12
     - GDS; timing checks: slack and fanout fail
     - -0.053 sign-off func
     - not read
     - +0.100 sign-off
     - not read
     - 0 (router)
     - not read
     - reset_r1.rst
   * - metal_r8
     - vtx_chip_metal
     - one input and one load a copy, on eco_r12
     - route of the changed nets stopped on one antenna violation
     - not timed
     - not read
     - not read
     - not read
     - 1 antenna
     - not read
     - reset_r1.rst
   * - metal_r9
     - vtx_chip_metal
     - new gates in front of single-load buffer strings, on eco_r12
     - GDS; timing checks: slack fails
     - -0.058 sign-off func
     - not read
     - +0.100 sign-off
     - not read
     - 0 (router)
     - not read
     - reset_r1.rst
   * - metal_r10
     - vtx_chip_metal
     - Q nets first, XOR spares, on eco_r12
     - GDS; timing checks: slack fails
     - -0.418 sign-off func
     - not read
     - +0.100 sign-off
     - not read
     - 0 (router)
     - not read
     - reset_r1.rst
   * - metal_r11
     - vtx_chip_metal
     - loads ranked by setup slack, on eco_r13
     - GDS; timing checks: slack fails, electrical clean
     - -0.158 sign-off func
     - not read
     - +0.100 sign-off
     - not read
     - 0 (router)
     - not read
     - reset_r1.rst
   * - metal_r12
     - vtx_chip_metal
     - only loads with 1.5 ns of slack, on eco_r13
     - GDS; timing checks: slack fails at one endpoint
     - -0.0008 sign-off func
     - not read
     - +0.100 sign-off
     - not read
     - 0 (router)
     - not read
     - reset_r1.rst
   * - metal_r13
     - vtx_chip_metal
     - source by its driver's slack, on eco_r13
     - route of the changed nets stopped on one antenna violation
     - not timed
     - not read
     - not read
     - not read
     - 1 antenna
     - not read
     - reset_r1.rst
   * - metal_r14
     - vtx_chip_metal
     - loads within 250 um of the copy, on eco_r13
     - GDS; timing checks pass; the full sign-off was cut off with the machine (no verdict, no record)
     - +0.054 sign-off func
     - not read
     - +0.100 sign-off
     - not read
     - 0 (router)
     - not read
     - reset_r1.rst
   * - lane_r24
     - vtx_lane
     - 857dc90, rebuild of lane_r23 from an empty build folder
     - views; SIGNOFF PASS with the release bars, every recorded figure equal
     - +0.492 sign-off func
     - 0
     - +0.044 sign-off (fast)
     - 0
     - 0
     - 111,825
     - reset_r1.rst
   * - chip_r29
     - vtx_chip
     - 857dc90, rebuild of chip_r28, on lane_r24
     - GDS with fill; SIGNOFF PASS with the release bars, every recorded figure equal
     - +0.103 sign-off func
     - 0
     - +0.101 sign-off (shift, fast)
     - 0
     - 0
     - 479,484
     - reset_r1.rst
   * - eco_r14
     - vtx_chip_eco
     - 857dc90, rebuild of eco_r13, on chip_r29
     - GDS with fill; SIGNOFF PASS with the release bars, every recorded figure equal
     - +0.080 sign-off func
     - 0
     - +0.100 sign-off (shift, fast)
     - 0
     - 0
     - 485,742
     - reset_r1.rst
   * - metal_r15
     - vtx_chip_metal
     - 857dc90 (metal_r14's change step), on eco_r14
     - GDS with fill; SIGNOFF PASS, record written, then SIGNOFF PASS with the release bars
     - +0.054 sign-off func
     - 0
     - +0.100 sign-off (shift, fast)
     - 0
     - 0
     - 485,742
     - reset_r1.rst
   * - lane_r25
     - vtx_lane
     - 0d3134c, rebuild of lane_r23 from an empty build folder
     - views; SIGNOFF PASS, record written, every figure as recorded before
     - +0.492 sign-off func
     - 0
     - +0.044 sign-off (fast)
     - 0
     - 0
     - 111,825
     - ring_r1.rst
   * - chip_r30
     - vtx_chip
     - 0d3134c, core ring loops 5 um apart, on lane_r25
     - GDS with fill; SIGNOFF PASS, record written; recommended rules clean
     - +0.136 sign-off func
     - 0
     - +0.055 sign-off (shift, fast)
     - 0
     - 0
     - 472,586
     - ring_r1.rst
   * - eco_r15
     - vtx_chip_eco
     - 3078e31 (faceab5's ECO script), on chip_r30
     - GDS with fill; SIGNOFF PASS, record written; recommended rules clean
     - +0.135 sign-off func
     - 0
     - +0.055 sign-off (shift, fast)
     - 0
     - 0
     - 478,782
     - ring_r1.rst
   * - metal_r16
     - vtx_chip_metal
     - 3078e31 (857dc90's change step), on eco_r15
     - GDS with fill; SIGNOFF PASS, record written; recommended rules clean
     - +0.136 sign-off func
     - 0
     - +0.055 sign-off (shift, fast)
     - 0
     - 0
     - 478,782
     - ring_r1.rst
   * - lane_r26
     - vtx_lane
     - edf980e (release 1.2), clean checkout, empty build folder
     - GDS and views; SIGNOFF PASS with --release
     - +0.492 func
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 111,825
     - release_3.rst
   * - chip_r31
     - vtx_chip
     - edf980e (release 1.2), same run
     - filled GDS; SIGNOFF PASS with --release, own checks passed (12 of 12)
     - +0.136 func
     - 0
     - +0.055 (shift, fast)
     - 0
     - 0
     - 472,586
     - release_3.rst
   * - eco_r16
     - vtx_chip_eco
     - edf980e (release 1.2), ECO on chip_r31's database, same run
     - filled GDS; SIGNOFF PASS with --release, own checks passed (8 of 8)
     - +0.135 func
     - 0
     - +0.055 (shift, fast)
     - 0
     - 0
     - 478,782
     - release_3.rst
   * - metal_r17
     - vtx_chip_metal
     - edf980e (release 1.2), metal-only change on eco_r16, same run
     - filled GDS; SIGNOFF PASS with --release, own checks passed (8 of 8)
     - +0.136 func
     - 0
     - +0.055 (shift, fast)
     - 0
     - 0
     - 478,782
     - release_3.rst
