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

![Routed chip, run chip_r10](runs/chip_r10_routed.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
with the commit of each run in the runs table); this table was brought up
to date at the commit that last changed it. Sign-off figures are the
`signoff` command's, at the slow corner with max RC unless stated.
The lane `vtx_lane` is signed off (SIGNOFF PASS on lane_r13, built by
`make` from commit 287b7c8, figures in `runs/signoff.csv`). The chip is
not signed off yet: its open items are listed below and in
`signoff/pending`. Its best figures come from chip_r12b, a run on
chip_r12's placement with stage versions that later commits replaced, so
no commit rebuilds it exactly.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 115 MHz (8.695 ns), slow corner with 5% OCV | chip: setup +0.199 ns, hold +0.105 ns (fast) after the repair stage (chip_r12b); -0.006 ns and -0.164 ns without it (chip_r12); lane: setup +0.616 ns, hold +0.065 ns (fast) | chip_r12b, chip_r12, lane_r13 |
| Clock `clk_link` | 100 MHz | chip: setup +7.29 ns, hold +0.19 ns (fast) | chip_r10 |
| Clock `clk_pix` | 65 MHz | chip: setup +1.85 ns, hold +0.13 ns (fast) | chip_r10 |
| Scan shift | 25 MHz, every domain from the core clock pad | chip: setup +7.20 ns, hold +0.105 ns (fast); lane: setup +3.61 ns, hold +0.065 ns | chip_r12b, lane_r13 |
| Uncertainty | setup 3% of the period, hold 50 ps | in every SDC; sign-off `sdc` passes at both levels | chip_r10, lane_r10 |
| Pixel input | valid 3.0 ns before to 2.0 ns after `clk_pix` | met within the `clk_pix` figures above | chip_r10 |
| Link outputs | 2.0 ns setup, 1.0 ns hold at the serializer, ±0.4 ns skew, 10 pF | setup +1.65 ns, hold +2.54 ns (slow) and +2.84 ns (fast) against `clk_link_fwd` | chip_r10 |
| Core clock insertion | at most 3.5 ns from the pad; the lane's own tree within 1.0 ns | 2.52 ns flat over both levels (2.64 ns with the 5% derate); each lane's own tree 0.84 ns | chip_r12b (`tests/timing`) |
| Core clock skew | at most 0.6 ns | 0.44 ns over 6,372 registers of both levels, every SRAM clock within its 0.3 ns lead (banks 6 and 7 lag by up to 0.25 ns); 0.61 ns on chip_r12 before the bank read registers were put back into their rows | chip_r12b, chip_r12 (`tests/timing`) |
| Clock slew | 150 ps at the typical corner | 99.9 ps worst (385 ps on chip_r12) | chip_r12b |
| Bank read latency | at most 6 core cycles | 5 cycles by construction, RTL assertion in every bench run | bench |
| Throughput | any two links sustain 60 frames per second | 81.58 fps (`FIGURE two_link_fps`) | bench, workload |
| Size | about 32,000 cells | 33,499 cells over both levels at link FIFO depth 8 (sign-off count) | chip_r10 |
| Outline | square, set by the pad ring or 52% utilization | 3,200 um die and 2,480 um core, set by the pad ring (derived in the specification); 41% of the core used | chip_r10 |
| Layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | every routed wire and via on Metal5 or below (`tests/routing`); the sign-off routing check counts the bond pads' TopMetal2 pins (pending, 'tool:') | chip_r10 |
| IR drop | at most 3% per rail (2.0% top, 1.0% lane) | VDD 0.529%, VSS 0.469%, summed over both levels by `tests/power/ir_sum.py` (chip_r10); chip_r12b's own drop 0.52% | chip_r10, chip_r12b, lane_r10 |
| Electromigration | DC current density within the technology LEF | at most 0.78 of the limit (chip, Via1) and 0.38 (lane, Via1) | chip_r10, lane_r10 |
| Power | (workload activity) | 144 mW for the chip, 107 mW of it in the pads; 2.5 mW a lane | chip_r10, lane_r10 |
| DRC and LVS | clean | both clean at both levels; the chip with filler cells, seal ring and fill (chip_r12). chip_r12b had LVS clean but 15 Metal2 width and space errors and 9,477 router rule misses, because its repair stage lost the router's minimum-area patches (fixed in the stage since) | chip_r12, chip_r12b, lane_r13 |
| Antenna | kit rules, and every net across a lane edge | sign-off's check clean on chip_r12b (one net on chip_r12); the strict deck (`tests/antenna`) found chip_r12's one net and passes the lane | chip_r12b, chip_r12, lane_r13 |
| Coverage | 90% of lines and branches | chip 98.7% and 97.3%, lane 98.9% and 97.1% | chip_r10, lane_r13 |
| Mutants | 26 of 30, and 14 of 20 in control logic | chip 28 of 30 and 19 of 20 (bench of b61339e); lane 26 of 30 and 15 of 20 (bench of a9e41e0) | bench runs |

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
  coverage meet their bars at both levels.
- Both levels to GDS. The lane's `clk_core` tree is placed by script
  (`flow/vtx_lane/clock_tree.tcl`) and meets its 1.0 ns share; the chip
  has the planned `clk_core` trunk with a stage per lane clock pin, and
  each bank's read-register tree is placed by script. Insertion and skew
  met the requirements flat across both levels on chip_r11.
- DRC and LVS clean at both levels, the chip with its fill (chip_r10,
  chip_r12); gate-level simulation passes at both levels; power, IR drop
  and current density pass.
- CI runs coverage and mutants at both levels from the freeze on.
- Scan flush: every stitched chain of chip_r12 returns the pattern, with
  the chains and their lengths taken from the stitch (the two spare scan
  pins are reported as spares).
- Own checks, each seen to reject broken inputs: flat timing and clock
  insertion (`tests/timing`), IR sum and current density (`tests/power`),
  the pad list (`tests/pads`, `doc/pad_list.rst`), routed layers
  (`tests/routing`), the strict antenna deck on both levels' GDS
  (`tests/antenna`), scan flush with the chains taken from the stitch
  (`tests/scan`) and the four-state run (`tests/xstate`).
- The lane rebuilt by `make` from the committed flow signs off (lane_r13).
- Bank read registers that the placer draws away from their bank are put
  back into their row before the clock leaves are grouped: flat skew
  0.44 ns and clock slew 99.9 ps on chip_r12b.
- The repair stage on the routed chip (`flow/vtx_chip/route_repair.sh`)
  met setup, hold, slew, capacitance, clock slew and antenna at sign-off
  on chip_r12b (runs/chip_r12b.rst).

Open (each miss with its figure in `signoff/pending`):
- The chip is not signed off. On chip_r13, the committed flow with
  lane_r13's views, the repair stage ended at -0.44 ns of setup in its
  own figures (the writer's `wr_done_container`), with hold met, and no
  sign-off was run (runs/chip_r13.rst). The stage's setup repair stops
  with GRT-0703 when buffer removal is allowed, so that move is left out,
  and the closure passes still drift after each reroute.
- chip_r12b's routing and DRC misses came from the stage's lost
  minimum-area patches; the stage now extracts on a copy, which no
  sign-off has judged yet.
- The chip's figures in `runs/signoff.csv` are chip_r6's: a run is
  recorded once it signs off, so sign-off's `record` check fails.
- The routing check's top layer: 'tool:' row, the bond pads' own pins
  (signoff 1.6d gives the same result).
- The late change (ECO) has not been started.

Figures in this README come from the runs named in the target table; the
flow and records are those of commit fdcc755 and later record commits.

## Using the repository

Tools it needs, all on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its IHP SG13G2 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make
model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes on a clean clone): bench, coverage and mutants of both levels beside the lane's flow through placement with the flow and floorplan checks, and early sign-off of the placed lane and the synthesized top |
| `make model` | runs the two Murphi models (outside CI) |
| `make lane-STAGE`, `make chip-STAGE` | one flow stage of a level (synth, floorplan, place, cts, route, finish); `make lane-abstract` writes the lane's views one corner at a time |
| `make signoff` | both levels to GDS, then the sign-off command on each and the own checks |
| `make own-checks`, `make own-checks-bad` | the own checks on the sign-off runs, and each of them fed broken inputs |

A stage reruns when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder; CI starts with it empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the chip testbench |
| `model/` | reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks of each level, stage runner, flow and floorplan checks |
| `signoff/` | sign-off configuration and locked limits of each level |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and records |
| `tests/` | cases the project writes itself, and the bad inputs of the flow checks |
