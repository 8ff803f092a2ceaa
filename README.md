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
the logic.

![Routed chip, run chip_r16](runs/chip_r16_routed.png)

## Targets and results

Every figure in this table comes from one `make signoff` run of commit
d11fc2e on a clean checkout with an empty build folder (lane_r16 and
chip_r16, record `runs/chip_r16.rst`). That run gave SIGNOFF PASS at
`vtx_lane` and at `vtx_chip`, and every own check passed, so both levels
are signed off at d11fc2e. Sign-off figures are the `signoff` command's,
at the slow corner with max RC unless stated. Later commits change the
routed-chip repair stage (see Status), and no sign-off run has been made
of them yet.

| Target | Requirement | Measured (chip_r16, lane_r16) |
|---|---|---|
| Clock `clk_core` | 115 MHz (8.695 ns), slow corner with 5% OCV | chip: setup +0.221 ns, hold +0.110 ns (fast); lane: setup +0.616 ns, hold +0.065 ns (fast) |
| Clock `clk_link` | 100 MHz | setup +7.424 ns, hold +0.138 ns (fast) |
| Clock `clk_pix` | 65 MHz | setup +2.300 ns, hold +0.104 ns (fast) |
| Scan shift | 25 MHz, every domain from the core clock pad | chip: setup +7.286 ns, hold +0.101 ns (fast); lane: setup +3.612 ns, hold +0.065 ns (fast) |
| Uncertainty | setup 3% of the period, hold 50 ps | in every SDC; sign-off `sdc` passes at both levels |
| Pixel input | valid 3.0 ns before to 2.0 ns after `clk_pix` | met within the `clk_pix` figures above; capture registers within 0.40 ns of each other (port skew, slow) |
| Link outputs | 2.0 ns setup, 1.0 ns hold at the serializer, ±0.4 ns skew, 10 pF | setup +1.810 ns, hold +2.414 ns (slow) and +2.765 ns (fast) against `clk_link_fwd`; output edge 2.44 ns at 10 pF (slow) |
| Core clock insertion | at most 3.5 ns from the pad; the lane's own tree within 1.0 ns | 2.57 ns flat over both levels (2.70 ns with the 5% derate); each lane's own tree 0.85 ns (`tests/timing`) |
| Core clock skew | at most 0.6 ns | 0.49 ns over 6,372 registers of both levels (0.52 ns with the derate); every SRAM clock within its 0.3 ns lead (`tests/timing`) |
| Clock slew | 150 ps at the typical corner | 118.5 ps worst |
| Bank read latency | at most 6 core cycles | 5 cycles by construction, RTL assertion in every bench run |
| Throughput | any two links sustain 60 frames per second | 81.58 fps (`FIGURE two_link_fps`) |
| Size | about 32,000 cells | 33,495 cells over both levels at link FIFO depth 8, buffers and ties aside |
| Outline | square, set by the pad ring or 52% utilization | 3,200 um die (10,240,000 um2, the die-area goal) and 2,480 um core, set by the pad ring; 40.9% of the core used |
| Layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | chip: every routed wire and via on Metal5 or below, held by the flow's routing layers and checked by `tests/routing` (the chip's ports are its bond pads on TopMetal2, so its limits set no top layer); lane: sign-off routing check with Metal5 as top layer |
| IR drop | at most 3% per rail (2.0% top, 1.0% lane) | VDD 0.524%, VSS 0.465% summed over both levels (`tests/power/ir_sum.py`); sign-off: chip 0.514%, lane 0.046% |
| Electromigration | DC current density within the technology LEF | at most 0.68 of the limit (chip, Via4) and 0.38 (lane, Via1) |
| Power | (workload activity) | 143.95 mW for the chip, 107.37 mW of it in the pads; 2.52 mW a lane |
| DRC and LVS | clean | both clean at both levels; the chip with filler cells, seal ring and fill |
| Antenna | kit rules, and every net across a lane edge | sign-off's check clean at both levels; a diode beside every SRAM input pin on whose net the router's checker reads a cumulative ratio within 10% of the limit |
| Coverage | 90% of lines and branches | chip 98.7% and 97.3%, lane 98.9% and 97.8% |
| Mutants | 26 of 30, and 14 of 20 in control logic | chip 29 of 30 and 20 of 20; lane 27 of 30 and 16 of 20 |

## RTL freeze and outline

The RTL is frozen at commit 4d13dd8, which masked the top's part-reset
requests with `test_mode` after the scan flush of chip_r10 found them
resetting synchronizers in their own chains. From there on an RTL change
names, in its commit message, the report, review or failing test behind
it. The pad ring sets the outline: a 3,200 um square die and a core from
(360, 360) to (2,840, 2,840) um, as derived in the specification's
floorplan section.

## Status

Closed:
- Specification, interface and design review table (`doc/`), reference
  model (`model/vtx_model.py`) and the Murphi models of the link
  scheduler (`model/murphi`, run by `make model`); each of the three
  counterexamples has a bench run.
- RTL of every unit, whole-chip lint clean, frozen. `LINK_FIFO_DEPTH` is 8.
- Testbench: eleven runs in about 20 s of simulation (40 s budget),
  passing at RTL and, from every start state, on the netlists; mutants and
  coverage meet their bars at both levels, and CI runs them.
- Both levels to GDS by `make`, with the planned `clk_core` trunk, the
  lane's placed tree, bank read-register trees placed by script, scan
  stitched after placement and the routed-chip repair stage
  (`flow/vtx_chip/route_repair.sh`: repair rounds on extracted parasitics,
  then an ECO round on paths under 0.1 ns of slack, runs/chip_r14.rst).
- Sign-off: one `make signoff` of d11fc2e from a clean checkout gave
  SIGNOFF PASS at both levels, and all ten own-check steps passed (flat
  timing in both modes with clock insertion and skew, IR sum, current
  density at both levels, pad list, routed layers, scan flush of every
  chain at both levels, four-state runs at both levels); runs/chip_r16.rst.
  `make signoff` prints one verdict line per level and fails unless every
  level passes and every own check passes. The mutant analysis finished
  in that run (29 of 30).
- The flow's final timing is reported one corner and mode a session
  (`reports/6_timing_CORNER_MODE.rpt`), within 0.07 ns of sign-off's.
- Since d11fc2e: the repair stage cuts each string of single-load repair
  buffers back to its first buffer after every setup repair. On a rebuild
  (chip_r17, not signed off) the longest string on the final netlist fell
  from 20 to 5 and the flow's final setup was +0.281 ns (runs/place_trials.rst).
- Late change: plan, its review (design review rows 19 to 27), and the RTL,
  model, Murphi and testbench patches (`doc/eco.rst`, `eco/`). The patched
  bench passes every run on the patched RTL and fails every run on the
  frozen RTL.

Open:
- A sign-off run that contains the string collapse (commit 74c49db or
  later). Until then chip_r16's netlist, the signed-off one, still has
  the string of twenty buffers.
- The logic in the SRAM pin channels: four placement trials did not reduce
  the 65 detoured nets (runs/place_trials.rst); the cause lies in the
  floorplan and is not fixed.
- The late change's ECO: the script, its make targets and its sign-off
  configuration are in the repository (`flow/vtx_chip_eco/`, `eco/eco.mk`,
  `signoff/vtx_chip_eco.toml`) but not yet included in the Makefile. The
  script was tried on an earlier rebuild of the frozen database (the same
  flow as chip_r16) as far as the filled GDS: 44 flops and 291 gates
  added, no start cell moved, resized or removed, and in a partial
  sign-off run equivalence, the frozen comparison, slack (setup +0.223 ns,
  hold +0.090 ns), electrical, routing and DRC passed. Known misses there:
  the ECO bench's `crosscheck` run reads the frozen crosscheck file from
  the project root instead of the patched copy, LVS lacked the lane's run,
  and tie cells left without a load are kept. It has not been signed off. `make signoff` with three
  levels, the hand-off views, the integration notes and release 1.0 are
  not done.

Weaknesses found and left, none of them failing a check:
- The clock stage puts bank read registers back into their rows but
  leaves the repeaters that placement gave their data nets. The ECO round
  moves them back only on paths under 0.1 ns of slack.
- No signal layer crosses an SRAM upright, and the placer puts unrelated
  logic in the pin channels of the centre column: 65 nets of chip_r16 run
  over 2.5 times their pin box and over 200 um long, every one of them with
  a pin between banks 4 and 5 or banks 6 and 7. The repair rounds judge
  changed nets by placement, so they do not see these detours.
- Placement meets the fanout limit of 8 with ladders of buffers that each
  take seven loads and drive the next: the longest chain of buffers is 12
  on chip_r17 and 20 on chip_r16.
- Mutants that survive the bench, with the reason that no run catches
  them. None of them changes a chip pin in a way that the specification
  defines.
  - Chip 21, the pixel clock multiplexer's test select stuck at 0: it acts
    only in scan shift, and the RTL has no chains, since they are stitched
    after placement. The scan flush on the final netlist shifts the pixel
    domain's chains through that select, but it was not run with this
    mutant.
  - Chip 10, `desc_base` without reset: the mutant check's analysis sets
    it aside, by rule and without a proof, as changing only RAM reads
    that no output uses (chip_r16). In an earlier run on a loaded machine
    that analysis did not finish, and the mutant counted as a survivor
    (28 of 30).
  - Lane 16 (`token_kind` without reset) and lane 24 (`wr_gray_sync`
    without reset): each value is written before it is used.
  - Lane 23, the framer's `rd_en` pulsing while it waits for link FIFO
    room: the extra reads reload a bank word that the next real read
    overwrites before use, so no link byte changes. The rule that a lane
    reads only when its FIFO has room shows only at the lane's edge,
    which the bench does not probe.
  - Lane 90, the IDLE-set count wrapping: after an idle gap of over six
    sets the next frame can start up to seven sets (280 ns) later. The
    specification gives only the minimum of six sets.
  - Lane 98, the lane's core reset synchronizer stage without reset: the
    lane's core reset asserts one edge late and releases on time.
  - Lane 101 and 102, the framer's abort handshake: a longer or second
    `abort_ack`, which the scheduler ignores as the specification
    requires, and the framer is reset before any later abort.

Figures in this README come from chip_r16 and lane_r16 (commit d11fc2e)
unless another run is named.

## Using the repository

Tools it needs, all on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its IHP SG13G2 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make
model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 10 minutes on a clean clone): bench, coverage and mutants of the frozen chip, the lane and the late change's patched copy, beside the lane's flow through placement with the flow and floorplan checks, and early sign-off of the placed lane and the synthesized top |
| `make model` | runs the two Murphi models (outside CI) |
| `make lane-STAGE`, `make chip-STAGE` | one flow stage of a level (synth, floorplan, place, cts, route, finish); `make lane-abstract` writes the lane's views one corner at a time |
| `make eco-src`, `make eco-synth`, `make chip-eco` | the late change: patched copy of the sources in `build/eco/src`, its synthesis, and the ECO on the frozen chip's final database in `build/vtx_chip_eco` |
| `make signoff` | the lane, the frozen chip and the ECO chip to GDS, the sign-off command on each and the own checks on both chips; prints one verdict line per level and per chip's own checks and fails unless all pass (about three and a half hours). `make signoff RELEASE=1` runs each level's sign-off with `--release` |
| `make own-checks`, `make own-checks-eco`, `make own-checks-bad` | the own checks on the frozen chip's and on the ECO chip's sign-off runs, and each of them fed broken inputs |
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
| `eco/` | the late change's RTL, model, Murphi and testbench patches, its design file and its make targets |
| `doc/` | specification, interface, design review, pad list, late change ECO note, integration notes |
| `runs/` | table of runs and records |
| `tests/` | cases the project writes itself, and the bad inputs of the flow checks |
