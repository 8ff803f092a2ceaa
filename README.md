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

![Routed chip, run chip_r6](runs/chip_r6_routed.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
made from the commits that the runs table gives; this table was brought up
to date at the commit that last changed it). Sign-off figures are the
`signoff` command's, at the slow corner with max RC unless stated. Nothing
is signed off yet.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 115 MHz (8.695 ns), slow corner with 5% OCV | chip: setup -0.34 ns on 12 endpoints (a part-reset pulse into the writer through undersized repair buffers), hold -0.033 ns on 3 SRAM data pins; lane: setup +0.57 ns, hold +0.044 ns (fast) | chip_r7, lane_s3 |
| Clock `clk_link` | 100 MHz | chip: setup +7.64 ns, hold +0.16 ns (fast) | chip_r7 |
| Clock `clk_pix` | 65 MHz | chip: setup +1.80 ns, hold +0.13 ns (fast) | chip_r7 |
| Scan shift | 25 MHz, every domain from the core clock pad | chip: setup above +17 ns; hold misses only at the same SRAM data pins as in func (-0.033 ns); lane: met | chip_r7, lane_s3 |
| Uncertainty | setup 3% of the period, hold 50 ps | in every SDC; sign-off `sdc` passes at both levels | chip_r7, lane_s3 |
| Pixel input | valid 3.0 ns before to 2.0 ns after `clk_pix` | met within the `clk_pix` figures above | chip_r7 |
| Link outputs | 2.0 ns setup, 1.0 ns hold at the serializer, ±0.4 ns skew, 10 pF | setup +1.60 ns, hold +2.53 ns (slow) and +2.83 ns (fast) against `clk_link_fwd`; the 36 output registers and the forwarded clock inverter hang on leaf nets of one depth | chip_r7, clock_trials |
| Core clock insertion | at most 3.5 ns from the pad | 2.63 ns flat over both levels (2.76 ns with the 5% derate); each lane's own tree 1.06 ns against its 1.0 ns share (missed) | chip_r6 (`tests/timing`) |
| Core clock skew | at most 0.6 ns | 0.50 ns over 6,368 registers of both levels (0.53 ns with the derate); SRAM clocks lead their bank registers by at most 0.25 ns | chip_r6 (`tests/timing`) |
| Bank read latency | at most 6 core cycles | 5 cycles by construction, RTL assertion in every bench run | bench |
| Throughput | any two links sustain 60 frames per second | 81.58 fps (`FIGURE two_link_fps`) | bench, workload |
| Size | about 32,000 cells | 32,950 cells at link FIFO depth 8 (top 15,050, lane 4,475) | chip_r1 |
| Outline | square, set by the pad ring or 52% utilization | 3,200 um die set by the pad ring (derived in the specification) | chip_r1 |
| Layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | every routed wire and via on Metal5 or below (`tests/routing`); the sign-off routing check counts the bond pads' TopMetal2 pins (pending, 'tool:') | chip_r6 |
| IR drop | at most 3% per rail (2.0% top, 1.0% lane) | VDD 0.549%, VSS 0.490%, summed over both levels by `tests/power/ir_sum.py` | chip_r6, lane_s3 |
| Electromigration | DC current density within the technology LEF | at most 0.70 of the limit (chip, Via4) and 0.39 (lane, Via1) | chip_r6, lane_s3 |
| DRC and LVS | clean | lane: both clean; chip: LVS clean, router clean; the kit's deck fails only its density rules on the unfilled chip (chip_r6) and finds nothing on the chip with larger fillers, seal ring and fill (trial chip_r8) | lane_s3, chip_r6, chip_r8 |

## Status

Closed:
- Specification, interface and design review table (`doc/`), reference
  model (`model/vtx_model.py`) and the Murphi models of the link
  scheduler (`model/murphi`, run by `make model`).
- RTL of every unit, whole-chip lint clean. `LINK_FIFO_DEPTH` stays at 8,
  which brings the chip nearest 32,000 cells (chip_r1).
- The lane from RTL to GDS with its abstract views (lane_s3). Its
  sign-off is OPEN with 25 groups passed, bench, coverage, DRC and LVS
  among them; only mutants (83%) and gate-level simulation remain.
- The chip to GDS with the planned `clk_core` trunk: sg13g2_buf_16 stages
  from the pad along the south channel and up the spine, register trees
  grown below four region taps, clock gates and lanes on earlier taps,
  SRAM clocks beside their banks, and clock drivers over eight loads split
  (`flow/vtx_chip/clock_*.tcl`, trials in runs/clock_trials.rst). Insertion
  and skew meet the requirements flat across both levels (chip_r6).
- Shift-mode hold is repaired after the tree under the shift constraints,
  and lane antenna diodes are placed before global routing; the shift
  misses of chip_r3 are gone.
- The chip's final netlist is read by every check again: structure,
  equiv, rtl, crossings and parasitics pass, and LVS is clean (chip_r6).
- Own checks, each seen to reject broken inputs: flat timing and clock
  insertion (`tests/timing`), IR sum and current density (`tests/power`),
  the pad list (`tests/pads`, `doc/pad_list.rst`), routed layers
  (`tests/routing`), scan flush (`tests/scan`) and the four-state run
  (`tests/xstate`).
- Power and IR drop pass at both levels with the workload's activity.

Open (each miss with its figure in `signoff/pending`):
- Testbench: all eleven runs pass, in 12.9 s of simulation against the
  40 s budget (the check's 139 to 149 s are mostly the Verilator build). The
  bench now sends a configuration packet on the first edge out of reset,
  which the specification ignores, and one right after it; it covers the
  ancillary frame reissued on another link and a RESTART that meets an
  abort (the first Murphi counterexample). The other two counterexamples
  have no run of their own yet.
- Chip timing (chip_r7): setup -0.34 ns on a part-reset path through
  undersized repair buffers, hold -0.033 ns at three SRAM data pins, 52
  pins over 300 fF and 22 over their slew limit, 206 ps of clock slew at
  six link output registers. A post-route repair stage on the routed
  database is the next step.
- Each lane's own `clk_core` tree is 1.06 ns against its 1.0 ns share;
  the flat insertion and skew still meet the requirements.
- Fill and seal ring are in the flow (`flow/vtx_chip/seal_fill.py`, fill_8
  and fill_4 among the filler cells) and passed the kit's deck on chip_r7's
  routing (trial chip_r8), but no full run has them yet.
- Gate-level simulation: every run stops at about 11 ns on the pixel FIFO's
  Gray-pointer assertion, which sees the random start state before the
  reset has acted.
- Mutants: 23 of 30 caught on the chip (77%) and 25 of 30 on the lane (83%), against 85%.
- The routing check's top layer: 'tool:' row, the bond pads' own pins.
- Not run yet: coverage at the lane level from freeze on, RTL freeze, and
  the late change (ECO).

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
