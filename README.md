# Lingen-VTX

Lingen-VTX is a four-link ARINC 818 video transmitter in IHP SG13G2. It
takes one 1024x768 stream at 60 Hz on a 24-bit pixel bus at 65 MHz, stores
each line in one of eight 512x64 SRAM banks, and sends every line as two
Fibre Channel frames with a CRC-32 over one of four bonded links to
external 8b/10b serializers. A scheduler stripes lines over the links that
are up, keeps a credit window of four frames per link, and reissues the
lines of a link that stops returning credit. The core runs at 115 MHz; the
link side runs on the 100 MHz board reference.

The chip has two levels: the lane partition `vtx_lane` (framer, CRC-32,
link FIFO, gearbox), hardened once and placed four times, and the top
`vtx_chip` with the pad ring of 91 pads, the eight SRAMs and the rest of
the logic. After sign-off a late change put the link-up mask and the
line's reissue count into header byte 11 of every frame. It was made as an
ECO on the signed-off database, which gives the third level,
`vtx_chip_eco`, with the same outline, pads, macros, grid and placement.

From release 1.2 on, the base of both levels holds spare cells (about 1%
of each level's cells, in groups beside the logic that a fix is most likely
to touch), and a fourth level, `vtx_chip_metal`, makes one functional
change on the late-change chip with spare cells and metal only: FLAGS bit 7
tells the host that a link went up from quiet. Release 1.2 (commit
edf980e) is the build in the tables (`runs/release_3.rst`).

![Routed chip, run chip_r30, the frozen chip on the new core ring (the flow's final picture, with the supply grid)](runs/chip_r30_routed.png)

## Targets and results

The tables give the build on the new core ring, from one `make signoff
RECORD=1` run of 3078e31 from an empty build folder: lane_r25, chip_r30
(0d3134c's flow), eco_r15 (the same ECO script) and metal_r16 (the same
change step), each signed off with `--record` (SIGNOFF PASS;
`runs/signoff.csv`, record in `runs/ring_r1.rst`), with the own checks
passed on chip_r30 (12 of 12), eco_r15 (8 of 8) and metal_r16
(8 of 8). The build before it, on the old ring (lane_r23, chip_r28,
eco_r13, metal_r15), is recorded in `runs/reset_r1.rst`. Release 1.2's run of
edf980e (lane_r26, chip_r31, eco_r16 and metal_r17), one `make signoff
RELEASE=1` from an empty build folder, passed with the release bars at all
four levels and gave every figure of the tables again
(`runs/release_3.rst`). Release 1.1's figures (commit c52b9c7, tagged `v1.1`, lane_r20, chip_r20 and eco_r5) are kept in
`runs/release_2.rst`, and release 1.0's (commit 60cc71d) in
`runs/release_1.rst`; a clone carries no tags, so `runs/releases.rst`
names each release by its commit.

Sign-off figures are the `signoff` command's, at the slow corner with max
RC unless stated.

The placement comparison of the ECO chip against the frozen database
(sign-off's `frozen` check) found no change in ports, outline, pins, pin
order, placement or clock tree (the ECO's new flops and leaf buffers
excepted, with their reason) and none on TopMetal1, TopMetal2, TopVia1 or
TopVia2: 408 cells added, none moved, resized or removed (eco_r15).

| Target | Requirement | Frozen chip (chip_r30, lane_r25) | ECO chip (eco_r15) | Metal-only chip (metal_r16) |
|---|---|---|---|---|
| Clock `clk_core` | 115 MHz (8.695 ns), slow corner with 5% OCV | chip: setup +0.136 ns, hold +0.080 ns (fast); lane: setup +0.492 ns, hold +0.044 ns (fast) | setup +0.135 ns, hold +0.080 ns (fast) | setup +0.136 ns, hold +0.080 ns (fast) |
| Clock `clk_link` | 100 MHz | setup +7.663 ns, hold +0.160 ns (fast), flow's final report | setup +7.662 ns, hold +0.161 ns (fast), flow's final report | setup +7.662 ns, hold +0.161 ns (fast), flow's final report |
| Clock `clk_pix` | 65 MHz | setup +2.372 ns, hold +0.078 ns (fast), flow's final report | setup +2.372 ns, hold +0.078 ns (fast), flow's final report | setup +2.372 ns, hold +0.078 ns (fast), flow's final report |
| Scan shift | 25 MHz, every domain from the core clock pad | chip: setup +7.250 ns, hold +0.055 ns (fast); lane: setup +3.706 ns, hold +0.044 ns (fast) | setup +7.249 ns, hold +0.055 ns (fast) | setup +7.249 ns, hold +0.055 ns (fast) |
| Uncertainty | setup 3% of the period, hold 50 ps | in every SDC; sign-off `sdc` passes at every level | the frozen chip's SDC | the frozen chip's SDC |
| Pixel input | valid 3.0 ns before to 2.0 ns after `clk_pix` | met within the `clk_pix` figures; capture registers within 0.416 ns of each other (port skew, slow) | 0.416 ns | 0.416 ns |
| Link outputs | 2.0 ns setup, 1.0 ns hold at the serializer, ±0.4 ns skew, 10 pF | setup +1.823 ns, hold +2.456 ns (slow) and +2.804 ns (fast) against `clk_link_fwd` | setup +1.823 ns, hold +2.455 ns (slow) and +2.804 ns (fast) | setup +1.823 ns, hold +2.455 ns (slow) and +2.804 ns (fast) |
| Core clock insertion | at most 3.5 ns from the pad; the lane's own tree within 1.0 ns | 2.651 ns flat over both levels (2.784 ns with the 5% derate); each lane's own tree 0.846 ns (`tests/timing`) | 2.652 ns (2.785 ns with the derate); lanes 0.846 ns | 2.650 ns (2.782 ns with the derate); lanes 0.846 ns |
| Core clock skew | at most 0.6 ns | 0.550 ns over 6,429 registers of both levels (0.577 ns with the derate); every SRAM clock within its 0.3 ns lead (`tests/timing`) | 0.551 ns over 6,473 registers (0.579 ns with the derate); every SRAM within its lead | 0.548 ns over 6,473 registers (0.576 ns with the derate); every SRAM within its lead |
| Clock slew | 150 ps at the typical corner | 112.7 ps worst | 112.7 ps worst | 112.7 ps worst |
| Bank read latency | at most 6 core cycles | 5 cycles, fixed by a pipeline that never stalls. The lane takes `rd_data` at one fixed edge, so any other latency would corrupt every payload that the bench checks | the same | the same |
| Throughput | any two links sustain 60 frames per second | 81.58 fps (`FIGURE two_link_fps`) | 81.58 fps | 81.58 fps |
| Size | about 32,000 cells | 33,023 cells over both levels at link FIFO depth 8, buffers and ties aside | 33,280 cells | 33,316 cells |
| Outline | square, set by the pad ring or 52% utilization | 3,200 um die (10,240,000 um2, the die-area goal) and 2,480 um core, set by the pad ring; 41.1% of the core used | the same outline; 41.2% used | the same outline |
| Layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | chip: every routed wire and via on Metal5 or below, held by the flow's routing layers and checked by `tests/routing` (the chip's ports are its bond pads on TopMetal2, so its limits set no top layer); lane: sign-off routing check with Metal5 as top layer | the same checks pass | the same checks pass |
| IR drop | at most 3% per rail (2.0% top, 1.0% lane) | VDD 0.536%, VSS 0.471% summed over both levels (`tests/power/ir_sum.py`); sign-off: chip 0.532%, lane 0.048% | sum VDD 0.542%, VSS 0.477%; sign-off 0.539% | sum VDD 0.542%, VSS 0.477%; sign-off 0.539% |
| Electromigration | DC current density within the technology LEF | at most 0.691 of the limit (chip, Via4) and 0.431 (lane, Via1) | 0.700 (Via4) | 0.700 (Via4) |
| Power | (workload activity) | 144.46 mW for the chip, 107.36 mW of it in the pads; 2.58 mW a lane | 144.94 mW, 107.38 mW in the pads | 144.95 mW, 107.38 mW in the pads |
| DRC and LVS | clean | clean at both levels; the chip with filler cells, seal ring and fill; the kit's recommended rules and TM2.bR as stated: no marker (`tests/drc`) | clean; recommended rules: no marker | clean; recommended rules: no marker |
| Antenna | kit rules, and every net across a lane edge | sign-off's check clean at both levels; a diode beside every SRAM input pin on whose net the router's checker reads a cumulative ratio within 10% of the limit | clean | clean |
| Equivalence | final netlist against synthesis | proved at both levels | proved against the patched RTL's synthesis | proved against the metal-only change's synthesis |
| Coverage | 90% of lines and branches | chip 98.9% and 97.5%, lane 99.6% and 98.5% | 98.9% and 97.3% | 98.9% and 97.3% |
| Mutants | 26 of 30, and 14 of 20 in control logic | chip 28 of 30 and 20 of 20; lane 27 of 30 and 16 of 20 | 28 of 30 and 20 of 20 | 27 of 30 and 20 of 20 |

The `clk_link` and `clk_pix` rows come from the flow's final report, one
corner and mode a session (`reports/6_timing_CORNER_MODE.rpt`), since
sign-off gives one worst figure per mode and corner over all clocks.

Sign-off slack in each mode and corner (ns, worst over all clocks and the
outputs; the chip's figures read the lane by its timing views, the lane's
own run reads it whole):

| Mode | Corner | Lane setup | Lane hold | Frozen chip setup | Frozen chip hold | ECO chip setup | ECO chip hold | Metal-only setup | Metal-only hold |
|---|---|---|---|---|---|---|---|---|---|
| func | slow | +0.492 | +0.192 | +0.136 | +0.299 | +0.135 | +0.309 | +0.136 | +0.310 |
| func | typ | +1.450 | +0.101 | +2.020 | +0.170 | +2.019 | +0.170 | +2.019 | +0.170 |
| func | fast | +1.989 | +0.044 | +2.104 | +0.080 | +2.104 | +0.080 | +2.104 | +0.080 |
| shift | slow | +3.706 | +0.192 | +7.250 | +0.271 | +7.249 | +0.271 | +7.249 | +0.271 |
| shift | typ | +5.688 | +0.101 | +7.765 | +0.132 | +7.765 | +0.132 | +7.765 | +0.132 |
| shift | fast | +6.774 | +0.044 | +8.074 | +0.055 | +8.073 | +0.055 | +8.073 | +0.055 |

The own flat timing (`tests/timing`, both netlists with their SPEF, slow
and fast) reads, for the frozen chip (chip_r30), setup +0.137 (func) and
+3.706 (shift, a lane path) at slow and hold +0.080 (func) and +0.055
(shift) at fast; for the ECO chip (eco_r15) +0.135 and +3.706, and +0.080 and
+0.055; for the
metal-only chip (metal_r16) +0.136 and +3.706, and +0.080 and +0.055.

IR drop, worst static drop per rail with the pads as sources. The summed
figure adds the chip's worst drop at a lane to the lane's own worst drop
(`tests/power/ir_sum.py`); the chip's own worst spot lies between lanes 2
and 3, at a diode of a lane-edge net.

| Rail | Lane (sign-off) | Frozen chip (sign-off) | Frozen, summed over both levels | ECO chip (sign-off) | ECO, summed | Metal-only chip (sign-off) | Metal-only, summed |
|---|---|---|---|---|---|---|---|
| VDD | 0.048% | 0.532% | 0.536% | 0.539% | 0.542% | 0.539% | 0.542% |
| VSS | 0.041% | 0.493% | 0.471% | 0.499% | 0.477% | 0.499% | 0.477% |

## RTL freeze and outline

The RTL is frozen at commit 4d13dd8, which masked the top's part-reset
requests with `test_mode` after the scan flush of chip_r10 found them
resetting synchronizers in their own chains. From there on an RTL change
names, in its commit message, the report, review or failing test behind
it. The late change is not an edit of the frozen RTL: it is a set of
patches in `eco/` that `make` applies to a copy. The pad ring sets the
outline: a 3,200 um square die and a core from (360, 360) to (2,840,
2,840) um, as derived in the specification's floorplan section.

## Status

Closed:
- Core ring: its two loops stand as the specification's Power grid
  section states, and the own check `tests/drc/recommended.py` runs the
  kit's recommended rules and TM2.bR as the kit states it on the GDS of
  every level; it finds no marker.
- Specification, interface and design review table (`doc/`), reference
  model (`model/vtx_model.py`) and the Murphi models of the link
  scheduler (`model/murphi`, run by `make model`); each of the three
  counterexamples has a bench run.
- RTL of every unit, whole-chip lint clean, frozen. `LINK_FIFO_DEPTH` is 8.
- Testbench: twelve runs at the frozen chip and the late change, the
  test-mode run `+test=shift` among them, and twelve at the metal-only
  change, with `+test=link_up` in place of `+test=shift` (signoff takes at
  most twelve runs); 12.7 s, 13.4 s and 16.1 s of RTL simulation in CI on
  3bf864d. They pass at RTL and from every start state on the netlists
  (sign-off's gate-level runs, 24 of 24 at each chip level, metal_r15's
  netlist among them); mutants and coverage meet their bars at every level, and CI
  runs them for the frozen chip, the lane, the late change and the
  metal-only change. `resets_lanes` aims `RESTART` into the CRC unit of
  video and ancillary frames, and `resets_core` fails on any LR set during
  a datapath reset of idle links and on a frame cut by a lane reset in test
  mode; each of these failed on 174df55 (`runs/reset_r1.rst`).
- Both levels to GDS by `make`, with the planned `clk_core` trunk, the
  lane's placed tree, bank read-register trees placed by script, scan
  stitched after placement and the routed-chip repair stage
  (`flow/vtx_chip/route_repair.sh`), which repairs on the extracted routed
  chip, routes every net again, then runs up to three closure passes, each
  in a session of its own, and a route ECO. That stage cuts each string of
  single-load repair buffers back to its first buffer after every setup
  repair, so the longest such string on chip_r19 is 3 (5 on chip_r18, 20
  on chip_r16). The route ECO buffers weak drivers, straightens detoured
  buffer runs, makes delay cells on paths under its margin faster where
  hold keeps 0.2 ns, and gives a clock leaf whose loads lie on both sides
  of an SRAM a second leaf at its far loads (34f6576).
- The flow's final timing is reported one corner and mode a session
  (`reports/6_timing_CORNER_MODE.rpt`), within 0.07 ns of sign-off's.
- Late change: plan, its review (design review rows 19 to 27), the RTL,
  model, Murphi and testbench patches, and the ECO script
  (`flow/vtx_chip_eco`, `make chip-eco`), which edits a copy of the frozen
  chip's final database: 44 flops and 291 gates in free rows, no start cell
  moved, resized or removed, no special wire or via changed, incremental
  route, repair on touched paths only, fill. The account is in
  `doc/eco.rst`.
- Sign-off of all four levels with the release bars from one
  `make signoff RELEASE=1` run, and the own checks on the three chips:
  flat timing in both modes with clock insertion and skew, IR sum, current
  density, pad list, routed layers, recommended rules, scan flush of every
  chain and four-state runs. Release 1.2 (`runs/release_3.rst`) did so on
  the present design; releases 1.1 (`runs/release_2.rst`) and 1.0
  (`runs/release_1.rst`) did so for the three levels of their time.
- Each own check is also fed
  broken inputs by `make own-checks-bad`: on release 1.0's build one of its
  40 cases (bank 0's slowed clock) failed, because the case expected a
  lead of 0.4 to 0.9 ns and the check, which did reject the input, gave
  1.56 ns. The case now takes any lead over the limit; with that, all
  seven steps passed on that build, and on release 1.1's build (40 cases,
  exit 0, `runs/release_2.rst`). On the rebuild of 857dc90 two cases had
  gone stale: the scan bypass case expected the chain length of the lane
  before its reset repair (the check rejected the input, with the new
  counts), and the open spare input case could not build its input, since
  the flow now keeps the spares' tie nets dont_touch. The bypass case now
  takes its counts from the clean run and the spare case clears the tie
  net's dont_touch; all eight steps then passed (57 cases, exit 0).
- Spare cells in the base of both levels (specification, section Spare
  cells): eleven groups and 212 cells at the top, three groups and 54
  cells in the lane, inputs tied, outputs open, flops on their domain's
  ungated clock before the tree is built, and the scheduler's group beside
  the link units and 150 um from the descriptor header registers. The
  floorplan check holds each group's mix, ties, clock and place, in CI on
  the placed lane and on the placed chip. The late change's `clk_core`
  skew is 0.443 ns (0.465 ns with the derate) on the first spare base and
  0.529 ns (0.555 ns) on the second (eco_r11, `tests/timing`).
- The late change buffers, beside their drivers, the weakest start gates
  on paths that it makes miss setup, since it keeps start cells their
  size (eco_r11 against eco_r9's -0.235 ns).
- Findings of the review of release 1.1: placement's fanout ladders are
  rebuilt as balanced trees before repair (`runs/ladder_trial.rst`; the
  longest buffer chain is 8 on chip_r23, 11 on chip_r20); the lane's
  views are written without the flow constraints' driving cells and the
  route stage reroutes a net whose extraction misses pins
  (`runs/views_r22.rst`); the late change's new clock leaves stand at their
  parents' pins (`runs/eco_skew.rst`: skew 0.559 to 0.465 ns on release
  1.1's base); chip mutant 21 is caught by `+test=shift` and lane mutant 90
  by a check of the frame start rule in `+test=short_long`; every power
  figure in the notes names its run; releases are listed by commit in
  `runs/releases.rst`.
- Metal-only change: plan and its review (design review rows 28 to 36, the
  last four from a reviewer who had only the requirements, the
  specification and the plan), the interface specification's FLAGS bit 7,
  the RTL, model and bench patches in `eco/metal/` (bench, coverage and
  mutants in CI), and the flow (`flow/vtx_chip_metal`, `make chip-metal`):
  an access step that counts the free Via1 places over each spare output,
  a change step that writes the pin moves for the signed-off late-change
  database from reachable spares only, the edit, a route of the changed
  nets alone on Metal2 and Metal3 with every other net held as special
  wiring, the splice back and the base-layer comparison (identical since
  metal_r4, since the fill keeps its device layers away from cells with
  device layers only, not from via cells). The change step takes a local
  copy of a signal from a spare within 250 um of the pin, and only for a
  load within 250 um of the copy with 1.5 ns of setup slack on the start
  database (857dc90). On eco_r13 the level signed off with its record
  (metal_r15: 88 edits, 90 nets change their pins, setup +0.054 ns), and
  the own checks passed (scan flush through its new chain links,
  four-state runs, pad list, routed layers, flat timing, IR and current
  density).
- Hand-off views by `make handoff` and the integration notes
  (`doc/integration.rst`); the pad list (`doc/pad_list.rst`) is checked
  against both chip databases by the own checks.

- The present floorplan (54cc45d) hard-blocks the 40 um gap between the
  two pairs of each bank column, where the legalizer had put repair
  buffers that a route reached only round a row: 51 detoured nets on
  chip_r19 against 62 on chip_r18, 3.015 m of wire against 3.024 m,
  setup +0.117 ns against +0.214 ns (bank 7's read path, still the worst,
  as before). Signed off in record runs of 3a5fa4f's flow
  (`runs/chip_r19.rst`) and with the release bars in release 1.1
  (`runs/release_2.rst`).

- The levels in the tables (lane_r25, chip_r30, eco_r15 and metal_r16)
  are signed off with their records written in `runs/signoff.csv`, and the
  own checks pass on the three chips. The own flat timing bounds the lane
  reset handshake's crossings as the lane's SDC does.

`signoff/pending` is empty: the lane's record was written again from
lane_r25 (equal to lane_r23's), the frozen chip's from chip_r30, the
late-change chip's from eco_r15 and the metal-only chip's from metal_r16.
No sign-off item is waived.

CI: `.ci/run` passed on a clean clone of edf980e with an empty `HOME`,
10 of 10 steps in 15 min 37 s, with nothing else running; after that
commit only the README and the run records changed.

Open:
- Setup margin: +0.136 ns on chip_r30 (+0.103 ns on chip_r28), +0.135 ns
  on eco_r15 and +0.136 ns on metal_r16; hold +0.055 ns on chip_r30 in
  shift mode at the fast corner (+0.101 ns on chip_r28), on a scan path in
  the pixel FIFO. The route
  ECO stops at its 0.1 ns margin, and the late change, which leaves start
  cells their size, starts from there; the metal-only change, which can
  only add wire, takes what is left.
- `clk_core` skew: 0.550 ns over both levels on chip_r30 (0.557 ns on
  chip_r28), 0.551 ns on eco_r15 and 0.548 ns on metal_r16 (0.577, 0.579
  and 0.576 ns with the derate, limit 0.6 ns), against 0.442 ns on
  chip_r23. On the old ring the metal-only change moved no clock wire, yet
  metal_r15's latest arrival was 10 ps later than eco_r13's; not traced.
  The latest registers were bank 6's and bank 7's `read_issued`, which the
  route ECO's leaf split put on a leaf of their own on chip_r28; not
  traced further.
- The rest of the detoured nets: four placement trials did not reduce
  them, and three floorplan trials did not route (with the centre
  column's outer rows turned to face the crossbar and the writer, global
  route overflowed at the ends of the column's one remaining channel,
  with and without a region for the write side, and a narrower region
  stopped global placement; runs/place_trials.rst). The cause is the
  centre column's four banks standing between the writer and the
  crossbar, with no route across a row; 51 nets were detoured on
  chip_r19 and 122 are on chip_r28 (130 on chip_r27, whose repair routed
  every net again from a full global route; not traced).

Weaknesses found and left, none of them failing a check:
- The clock stage puts bank read registers back into their rows but
  leaves the repeaters that placement gave their data nets. The ECO round
  moves them back only on paths under 0.1 ns of slack.
- No signal layer crosses an SRAM upright, and the placer puts unrelated
  logic in the pin channels of the centre column: 51 nets of chip_r19 run
  over 2.5 times their pin box and over 200 um long, every one of them with
  a pin in a channel of the centre column (62 on chip_r18).
  The repair rounds judge changed nets by placement, so they do not see
  these detours.
- The fanout trees leave the datapath reset's leaves weak: 1.21 ns of
  slew at bank 6's read registers on chip_r23, with +3.76 ns of recovery
  slack.
- The top's own logic is 15,647 cells against 11,000 planned, and the
  chip is 33,023 cells over both levels against about 32,000 (chip_r28;
  33,316 on metal_r16).
- Release 1.1's lane views counted the flow constraints' driving cells
  into every arc (14 to 50 ps, `runs/views_trial.rst`); the flow now writes
  them without, and chip_r22 was built and signed off with such views but
  for its record (`runs/views_r22.rst`). The own flat timing, which reads both netlists,
  reads the same worst hold as sign-off in the functional mode on both
  chips of release 1.1 (+0.100 ns frozen, +0.097 ns ECO, from
  `u_sched.g_link[2].u_link.restart_seen` to the same link's `quiet`). In
  shift mode it reads +0.090 ns on both against sign-off's +0.100 and
  +0.094 ns; that path lies inside a lane (`u_framer/word_data[46]` to
  `u_fifo/g_entry[4].word[44]`, named in lane 1; the four lanes are one
  layout), which sign-off at the chip reads through the lane's view. The
  lane's own sign-off times it (+0.065 ns worst hold at `vtx_lane`,
  lane_r20). No worst
  path of the flat timing lies at a lane's edge.
- ECO: the 32 tie cells whose lane pins moved to the new header flops stay
  without a load (design review row 25), and the ECO views carry the top
  cell name `vtx_chip`, as the frozen views do.
- Mutants that survive the bench, with the reason that no run catches
  them. None of them changes a chip pin in a way that the specification
  defines.
  - Chip 21, the pixel clock multiplexer's test select stuck at 0: caught
    at the frozen chip and the late change by `+test=shift` since this
    change; it survives at the metal-only level, whose bench has no room
    for that run.
  - Chip 10, `desc_base` without reset: the mutant check's analysis sets
    it aside, by rule and without a proof, as changing only RAM reads
    that no output uses. In an earlier run on a loaded machine that
    analysis did not finish, and the mutant counted as a survivor.
  - Lane 17 (`token_kind` without reset) and lane 24 (`wr_gray_sync`
    without reset): each value is written before it is used.
  - Lane 23, the framer's `rd_en` pulsing while it waits for link FIFO
    room: the extra reads reload a bank word that the next real read
    overwrites before use, so no link byte changes. The rule that a lane
    reads only when its FIFO has room shows only at the lane's edge,
    which the bench does not probe.
  - Lane 97, the lane's core reset synchronizer stage without reset: the
    lane's core reset asserts one edge late and releases on time.
  - Lane 103 and 104, the framer's abort handshake: a longer or second
    `abort_ack`, which the scheduler ignores as the specification
    requires, and the framer is reset before any later abort.
  - Chip, late change and metal-only 4 (the gearbox's flush ends with the
    lane reset request even if entries are left) and lane 108 (the request
    does not hold for the link side's answer): each differs only for a
    lane pulse shorter than the round trip through the two synchronizers,
    and the top always gives 64 cycles. The lane numbers above are those
    of the repaired lane's mutant run (lane_r23).
  - ECO chip (eco_r5, as eco_r4 and eco_r2): the same chip 10 and chip 21, for the same
    reasons; here the analysis did not set mutant 10 aside, so it counts
    as a survivor (28 of 30). Mutant 94 of eco_r1 (bank 5's saturation
    test inverted) is caught by the `credit_hold` run since commit
    e358bf6.

## Using the repository

Tools it needs, all on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its IHP SG13G2 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make
model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command (11 min 12 s with an empty HOME on a clean clone of 0621534, 18 min 38 s on 3434808 beside a flow run): bench, coverage and mutants of the frozen chip, the lane and the late change's and metal-only change's patched copies, beside the lane's flow through placement with the flow and floorplan checks, early sign-off of the placed lane and the synthesized top, and the chip placed on the placed lane's views with the floorplan and spare-group checks, and the recommended-rule check fed its small bad inputs |
| `make model` | runs the two Murphi models (outside CI) |
| `make lane-STAGE`, `make chip-STAGE` | one flow stage of a level (synth, floorplan, place, cts, route, finish); `make lane-abstract` writes the lane's views one corner at a time |
| `make eco-src`, `make eco-synth`, `make chip-eco` | the late change: patched copy of the sources in `build/eco/src`, its synthesis, and the ECO on the frozen chip's final database in `build/vtx_chip_eco` |
| `make metal-src`, `make metal-synth`, `make chip-metal` | the metal-only change: its patched copy in `build/metal/src`, its synthesis, and the change on the late-change chip's final database in `build/vtx_chip_metal` |
| `make signoff` | the lane, the frozen chip, the ECO chip and the metal-only chip to GDS, the sign-off command on each and the own checks on the three chips; prints one verdict line per level and per chip's own checks and fails unless all pass (387 minutes for four levels in release 1.2's run). `make signoff RELEASE=1` runs each level's sign-off with `--release`, and `RECORD=1` with `--record`, which writes the figures to `runs/signoff.csv` after a change that moves them |
| `make own-checks`, `make own-checks-eco`, `make own-checks-metal`, `make own-checks-bad` | the own checks on the frozen chip's, the ECO chip's and the metal-only chip's sign-off runs and GDS (the kit's recommended rules among them), and each of them, the flow checks included, fed broken inputs |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC for both modes of each level, in `build/handoff/LEVEL` (see the integration notes) |

A stage reruns when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder; CI starts with it empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the chip testbench |
| `model/` | reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks of each level and of the ECO, stage runner, flow and floorplan checks, hand-off views |
| `signoff/` | sign-off configuration and locked limits of each level |
| `eco/` | the late change's RTL, model, Murphi and testbench patches, its design file and its make targets; in `eco/metal/` those of the metal-only change |
| `doc/` | specification, interface, design review, pad list, late change ECO note, integration notes |
| `runs/` | table of runs and records |
| `tests/` | cases the project writes itself, and the bad inputs of the flow checks |
