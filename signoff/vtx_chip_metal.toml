include = "signoff/vtx_chip_metal.limits.toml"
design = "eco/metal/design.json"
patience = 4

[vars]
chip = "build/vtx_chip_metal/results/ihp-sg13g2/vtx_chip/metal"
frozen = "build/vtx_chip_eco/results/ihp-sg13g2/vtx_chip/base"
lane = "build/vtx_lane/results/ihp-sg13g2/vtx_lane/base"

[files]
synth = "$chip/1_2_yosys.v"
odb = "$chip/6_final.odb"
gds = "$chip/6_final_filled.gds"

# Over 10,000 cells a release leaves out the kit's extra rules. On the pad ring they flag only the
# kit's own bond pad (TopVia2 under the pad) and its spacing to the Activ of the I/O cell.
[decks]
extra_rules = false

# CORNERS
# The pad ring is timed with the kit's I/O Liberty at each corner.

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vtx_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_chip_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "vtx_lane"
lef = "$lane/vtx_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/vtx_lane_slow.lib", typical = "$lane/vtx_lane_typ.lib", fast = "$lane/vtx_lane_fast.lib" }

# CROSSINGS
# Each lane synchronizes its chip reset, link_lr and credit inputs in its own
# two-flop synchronizers, which the lane's sign-off checks. At the top these pins end on the
# lane's outline, so they are listed ahead of the top's own crossings.

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_lane*.rst_n"]
modes = ["func"]
reason = "the chip reset enters each lane's own reset synchronizer, checked at the lane's level"

[[crossing]]
scheme = "other"
from = ["u_core.u_sched.link_lr"]
to = ["u_core.u_lane*.link_lr"]
reason = "link_lr, a clk_core register, enters the lane's clk_link two-flop synchronizer, checked at the lane's level"

[[crossing]]
scheme = "other"
from = ["link_credit"]
to = ["u_core.u_lane*.credit_in"]
reason = "each credit pin is asynchronous and enters a two-flop synchronizer in its lane, checked at the lane's level"

[[crossing]]
scheme = "other"
from = ["pix_rgb"]
to = ["u_core.u_lane*.scan_in"]
modes = ["func"]
reason = "the lanes' chains start at pixel pins, and the lanes' scan flops load scan_in only while scan_en is high, in shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is asynchronous and released by a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset follows rst_n directly, and the tester holds it inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_fifo.wr_gray", "u_core.u_pix_fifo.rd_gray", "u_core.u_pix_fifo.wr_binary[4]", "u_core.u_pix_fifo.rd_binary[4]"]
reason = "pixel FIFO pointers, Gray coded, each into a two-flop synchronizer of the other clock; synthesis merges each pointer's top Gray bit with the equal top binary bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_fifo.g_entry*word"]
reason = "pixel FIFO words, written on clk_pix and read on clk_core only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["u_core.u_cfg.pulse_active"]
to = ["u_core.u_reset_ctl.u_pix_sync*"]
modes = ["func"]
reason = "the pixel and datapath part resets are clk_core pulses of 64 cycles that assert the clk_pix reset synchronizer"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace the flops after floorplan and the top's chains are stitched after placement, from the pixel pins to the scan taps ahead of the link_data test multiplexers, so they reach the pads only in test mode; the ECO's flops form a chain of their own on a spare pixel pin and tap"

# FROZEN CHIP
# The metal-only change starts from the signed-off late-change database and changes wiring only.

[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]

# PIN LIMITS

[[timing.macro_pin]]
name = ["u_pad_link_data_*/pad", "u_pad_link_k_*/pad", "u_pad_link_clk_fwd/pad", "u_pad_irq/pad"]
reason = "the 30 mA output pads drive the 10 pF board load, above their Liberty max_capacitance (2.63 pF slow, 4.53 pF typical, 9.69 pF fast) but inside their delay and transition tables, which reach 30 pF; at 10 pF the slow corner gives a 2.44 ns rising and 2.54 ns falling output edge, and the serializer window holds because the forwarded clock leaves through the same pad cell into the same load (specification, Timing budgets, Link outputs)"

[[timing.macro_pin]]
name = ["u_core.u_bank*.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives the A_DOUT capacitance limit as 6.4e-14 under a picofarad unit, so the SDC restates it as 0.064 pF, the end of the pin's load table"

# METAL-ONLY TARGETS
# nets_rerouted is the count of nets whose pins the edits change, from the edit step's log:
# "metal: 91 edits, 93 nets change their pins" on the late change of eco_r15 (metal_r16).

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 93
max = 93
