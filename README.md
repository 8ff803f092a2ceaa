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

![Routed chip, run chip_r3](runs/chip_r3_routed.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
made from the commits that the runs table gives). Nothing is signed off
yet.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 115 MHz (8.695 ns), slow corner with 5% OCV | lane: setup +0.57 ns, hold +0.044 ns (fast); chip, extracted: setup -1.09 ns through the crossbar select (21 endpoints) | lane_r1, chip_r3 |
| Clock `clk_link` | 100 MHz | lane: met in func at every corner; chip at global route +7.24 ns | lane_r1, chip_r2 |
| Clock `clk_pix` | 65 MHz | chip at global route +1.35 ns | chip_r2 |
| Scan shift | 25 MHz, every domain from the core clock pad | lane: shift setup failed by 8.98 ns on the part reset input, constraint fixed, not rerun; chip: not measured yet | lane_r1 |
| Uncertainty | setup 3% of the period, hold 50 ps | in every SDC; sign-off `sdc` passed on the lane and in the chip's early run | lane_r1, chip_r1 |
| Pixel input | valid 3.0 ns before to 2.0 ns after `clk_pix` | chip at global route: +1.35 ns setup, +0.45 ns hold (estimate, no extraction) | chip_r2 |
| Link outputs | 2.0 ns setup, 1.0 ns hold at the serializer, ±0.4 ns skew, 10 pF | chip at global route: +1.81 ns setup, +2.49 ns hold at the slow corner (estimate) | chip_r2 |
| Core clock insertion | at most 3.5 ns from the pad | chip, stock tree: 3.80 ns (missed); lane's own tree 1.07 ns against its 1.0 ns share | chip_r2, lane_r1 |
| Core clock skew | at most 0.6 ns | chip, stock tree: 1.82 ns (missed); lane: 0.24 ns | chip_r2, lane_r1 |
| Bank read latency | at most 6 core cycles | 5 cycles by construction, RTL assertion in every bench run | bench |
| Throughput | any two links sustain 60 frames per second | 81.58 fps (`FIGURE two_link_fps`) | bench, workload |
| Size | about 32,000 cells | 32,950 cells at link FIFO depth 8 (top 15,050, lane 4,475) | chip_r1 |
| Outline | square, set by the pad ring or 52% utilization | 3,200 um die set by the pad ring (derived in the specification) | chip_r1 |
| Layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | held by the floorplan check at both levels and by sign-off `routing` on the lane | lane_r1, chip_r1 |
| IR drop | at most 3% per rail (2.0% top, 1.0% lane) | VDD 0.57% top (estimate: lanes by their Liberty) plus 0.05% lane; VSS 0.54% plus 0.04%; summed by hand, no own script yet | power_r1 (chip_r4, lane_r1) |
| Electromigration | DC current density within the technology LEF | not measured yet | |
| DRC and LVS | clean | lane: both clean; chip: LVS clean, router clean, the kit's deck fails only its density rules (no fill yet) | lane_r1, chip_r3 |

## Status

Closed:
- Specification, interface and design review table (`doc/`), reference
  model (`model/vtx_model.py`) and the Murphi models of the link
  scheduler (`model/murphi`, run by `make model`).
- RTL of every unit, whole-chip lint clean. `LINK_FIFO_DEPTH` stays at 8,
  which brings the chip nearest 32,000 cells (chip_r1).
- The lane from RTL to GDS with its abstract views; its sign-off passed
  every group it ran except shift-mode slack (since fixed in the
  constraints) and power and IR, which need the bench.
- The chip through scan stitching, placement, the stock clock tree,
  global routing with no overflow and detailed routing with no router or
  antenna violation, to GDS (chip_r1 to chip_r3). LVS of the chip is
  clean. Both levels pass the floorplan check and the early sign-off run.
- Power and IR drop: the sign-off command's power and ir groups pass on
  the routed lane (lane_r1) and chip (chip_r4) with the workload's
  activity (power_r1).
- Scan flush and four-state scripts (`tests/scan`, `tests/xstate`) pass
  on the routed lane; the chip's chains are not flushed yet.

Open (each miss with its figure in `signoff/pending`):
- Testbench: nine of eleven runs pass. overflow (an ancillary frame
  never delivered once every link is down) and resets_core (status
  fields and the first line after a core reset, and a configuration
  packet in the first cycle after the chip reset) fail and are not yet
  traced to the RTL or the bench. The three Murphi counterexamples and
  the ancillary reissue case have no run yet, and the bench takes about
  100 s against its 40 s budget.
- Chip sign-off (chip_r3): the crossbar select path misses setup by
  1.09 ns (the select is now registered at the crossbar, not yet run
  through the chip), the pixel FIFO synchronizers miss hold in shift by 0.41 ns,
  clock slew at the bank output registers is 198 ps against 150 ps, and
  99 slew and 87 capacitance pins are over at the slow corner. A naming
  clash of the scan pad buffers kept six checks from reading the final
  netlist (fixed in the flow, not rerun). The port pins are the kit's bond
  pads on TopMetal2, which the routing check counts above Metal5.
- The planned `clk_core` trunk: the stock tree misses the insertion cap
  (3.80 ns) and the skew limit (1.82 ns). Trials of a trunk at the tree
  stage (runs/clock_trials.rst) brought the latest register to 3.69 ns
  at best, with the gated branches and the lanes late; a trunk with a
  tap per region is the next step, and no trial is in the flow yet. The link output registers and
  the forwarded clock inverter are not yet on one leaf of the `clk_link`
  tree.
- Not run yet: fill and the seal ring (the chip's DRC fails only on density),
  the flat timing, IR sum and current density scripts, coverage and
  mutants, and the late change (ECO).

## Using the repository

Tools it needs, all on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its IHP SG13G2 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make
model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 10 minutes on a clean clone): function checks of both levels, the lane's flow through placement with the flow and floorplan checks, early sign-off of the placed lane and the synthesized top |
| `make model` | runs the two Murphi models (outside CI) |
| `make lane-STAGE`, `make chip-STAGE` | one flow stage of a level (synth, floorplan, place, cts, route, finish); `make lane-abstract` writes the lane's views one corner at a time |
| `make signoff` | both levels to GDS, then the sign-off command on each |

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
