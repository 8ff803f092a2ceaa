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

![Routed chip, run chip_r15](runs/chip_r15_routed.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
with the commit of each run in the runs table); this table was brought up
to date at the commit that last changed it. Sign-off figures are the
`signoff` command's, at the slow corner with max RC unless stated.
The lane `vtx_lane` is signed off (SIGNOFF PASS on lane_r15, built by
`make` from an empty build folder with the lane flow of commit 287b7c8,
the figures of lane_r13 in `runs/signoff.csv`). The chip was built by
`make` from an empty build folder with the flow of commit 643439d
(chip_r15). Every sign-off check passed on it, within 2% of the figures
recorded in `runs/signoff.csv`, except the routing check's top-layer item,
which counted the bond pads' own TopMetal2 pins. The chip's limits no
longer set that item, and signal layers at the chip are checked by
`tests/routing`. No `make signoff` run from one clean checkout has yet
given SIGNOFF PASS at both levels, so the chip is not signed off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 115 MHz (8.695 ns), slow corner with 5% OCV | chip: setup +0.221 ns, hold +0.104 ns (fast); lane: setup +0.616 ns, hold +0.065 ns (fast) | chip_r15, lane_r15 |
| Clock `clk_link` | 100 MHz | chip: setup +7.29 ns, hold +0.19 ns (fast) | chip_r10 |
| Clock `clk_pix` | 65 MHz | chip: setup +1.85 ns, hold +0.13 ns (fast) | chip_r10 |
| Scan shift | 25 MHz, every domain from the core clock pad | chip: setup +7.29 ns, hold +0.101 ns (fast); lane: setup +3.61 ns, hold +0.065 ns | chip_r15, lane_r13 |
| Uncertainty | setup 3% of the period, hold 50 ps | in every SDC; sign-off `sdc` passes at both levels | chip_r10, lane_r10 |
| Pixel input | valid 3.0 ns before to 2.0 ns after `clk_pix` | met within the `clk_pix` figures above | chip_r10 |
| Link outputs | 2.0 ns setup, 1.0 ns hold at the serializer, ±0.4 ns skew, 10 pF | setup +1.65 ns, hold +2.54 ns (slow) and +2.84 ns (fast) against `clk_link_fwd` | chip_r10 |
| Core clock insertion | at most 3.5 ns from the pad; the lane's own tree within 1.0 ns | 2.57 ns flat over both levels (2.70 ns with the 5% derate); lane registers 2.16 to 2.37 ns from the pad, each lane's own tree 0.85 ns | chip_r15 (`tests/timing`) |
| Core clock skew | at most 0.6 ns | 0.49 ns over 6,372 registers of both levels (0.52 ns with the derate); every SRAM clock within its 0.3 ns lead (banks 6 and 7 lag their registers by up to 0.31 ns, which only shortens their read paths) | chip_r15 (`tests/timing`) |
| Clock slew | 150 ps at the typical corner | 118.5 ps worst | chip_r15 |
| Bank read latency | at most 6 core cycles | 5 cycles by construction, RTL assertion in every bench run | bench |
| Throughput | any two links sustain 60 frames per second | 81.58 fps (`FIGURE two_link_fps`) | bench, workload |
| Size | about 32,000 cells | 33,495 cells over both levels at link FIFO depth 8 (sign-off count) | chip_r15 |
| Outline | square, set by the pad ring or 52% utilization | 3,200 um die and 2,480 um core, set by the pad ring (derived in the specification); 41% of the core used | chip_r10 |
| Layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | chip: every routed wire and via on Metal5 or below, 24,317 signal nets, held by the flow's routing layers and checked by `tests/routing` (the chip's ports are its bond pads, whose pins reach TopMetal2, so sign-off's routing check sets no top layer there); lane: sign-off routing check, Metal5 top layer | chip_r15, lane_r15 |
| IR drop | at most 3% per rail (2.0% top, 1.0% lane) | VDD 0.524%, VSS 0.465%, summed over both levels by `tests/power/ir_sum.py`; sign-off's own figure for the chip 0.514% | chip_r15, lane_r15 |
| Electromigration | DC current density within the technology LEF | at most 0.68 of the limit (chip, Via4) and 0.38 (lane, Via1) | chip_r15, lane_r15 |
| Power | (workload activity) | 144 mW for the chip, 107 mW of it in the pads and 10 mW in the four lanes; 2.5 mW a lane | chip_r15, lane_r15 |
| DRC and LVS | clean | both clean at both levels; the chip with filler cells, seal ring and fill | chip_r15, lane_r15 |
| Antenna | kit rules, and every net across a lane edge | sign-off's check clean at both levels; a diode beside every SRAM input pin whose cumulative ratio in the router's checker is within 10% of the limit (six on chip_r15) | chip_r15, lane_r15 |
| Coverage | 90% of lines and branches | chip 98.7% and 97.3%, lane 98.9% and 97.8% | chip_r15, lane_r15 |
| Mutants | 26 of 30, and 14 of 20 in control logic | chip 28 of 30 and 20 of 20 (29 of 30 in chip_r15's first sign-off run, see the weaknesses); lane 27 of 30 and 16 of 20; bench of b0627de | chip_r15, lane_r15 |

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
  (`tests/routing`), scan flush with the chains taken from the stitch
  (`tests/scan`) and the four-state run (`tests/xstate`).
- The lane rebuilt by `make` from the committed flow signs off (lane_r13,
  and lane_r15 from an empty build folder on a new build machine).
- Bank read registers that the placer draws away from their bank are put
  back into their row before the clock leaves are grouped: flat skew
  0.44 ns and clock slew 99.9 ps on chip_r12b.
- The repair stage on the routed chip (`flow/vtx_chip/route_repair.sh`):
  repair rounds on extracted parasitics, then an ECO round
  (`flow/vtx_chip/route_eco.tcl`) on the paths with less than 0.1 ns of
  slack. It buffers gates with over 1.0 ns of output slew and puts back
  repeaters that run far off their driver-to-load line, then judges shift
  mode again (runs/chip_r14.rst).
- The route ECO puts an antenna diode beside every SRAM input pin on
  whose net the router's checker reads a cumulative ratio within 10% of
  the limit (runs/chip_r15.rst).
- chip_r15, built by `make` from an empty build folder with the flow of
  commit 643439d and lane_r15's views, passed every sign-off check but the
  routing check's top-layer item, which the limits no longer set. Setup is
  +0.221 ns, hold +0.101 ns (fast), clock slew 118.5 ps, DRC, LVS, antenna
  and router rules are clean, and IR drop is 0.514%. The own checks passed
  on it: flat timing in both modes, `clk_core` insertion 2.57 ns and skew
  0.49 ns, IR sum, current density, pad list, routed layers, scan flush of
  every chain at both levels and the four-state runs.
- The bench catches four more mutants than before (chip 30 and 99, lane 22
  and 92). The survivors left are listed under the weaknesses below.

Open:
- One `make signoff` run of one commit from a clean checkout, giving
  SIGNOFF PASS at both levels with every own check passing. `make signoff`
  now fails unless every level passes and every own check passes.
- The late change (ECO): plan, review, RTL, model and testbench patches
  are written (`doc/eco.rst`, `eco/`); the ECO script, its sign-off and the
  hand-off views are not done.

Weaknesses found and left, none of them failing a check:
- The clock stage puts bank read registers back into their rows but
  leaves the repeaters that placement gave their data nets. The ECO round
  moves them back only on paths under 0.1 ns of slack.
- No signal layer crosses an SRAM upright, and the placer puts some
  unrelated logic in the channels between banks: 74 nets of chip_r14's
  routed DEF run over 2.5 times their pin box and over 200 um long. The
  repair rounds judge changed nets by placement, so they do not see these
  detours.
- Buffer removal stops with GRT-0703 inside the stage's incremental
  global-route session. So setup repair runs without it, and a string of
  twenty `sg13g2_buf_1` that an earlier repair pass left stays on the path
  to `wr_done_container[11]` (2 ns of delay; the path has 1.4 ns of slack
  on chip_r14).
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
    that no output uses, and it did so in chip_r15's first sign-off run.
    In the second run, started while other runs loaded the machine, that
    analysis did not finish, and the mutant counted as a survivor.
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

Figures in this README come from the runs named in the target table; the
chip's flow is that of commit 643439d, and its records come from the
record commit that follows it.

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
