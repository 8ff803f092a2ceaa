include = "signoff/vtx_lane.limits.toml"
design = "designs/vtx_lane.json"

[files]
synth = "build/vtx_lane/results/ihp-sg13g2/vtx_lane/base/1_2_yosys.v"
odb = "build/vtx_lane/results/ihp-sg13g2/vtx_lane/base/6_final.odb"
gds = "build/vtx_lane/results/ihp-sg13g2/vtx_lane/base/6_final.gds"

# CORNERS
# The lane is tested inside the chip, whose pads need the kit's I/O Liberty.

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

# The line store banks around the lane in the chip's bench
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vtx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_lane_shift.sdc"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw chip reset, released into each clock domain by its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset synchronizer is bypassed, so the tester drives each flop's reset from rst_n and holds it high while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["credit_in"]
reason = "the credit pin is asynchronous and enters a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo/wr_gray*", "u_fifo/wr_binary*"]
to = ["u_fifo/wr_gray_capture*"]
reason = "Gray-coded write pointer of the link FIFO into clk_link; synthesis shares the top bit with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo/rd_gray*", "u_fifo/rd_binary*"]
to = ["u_fifo/rd_gray_capture*"]
reason = "Gray-coded read pointer of the link FIFO back into clk_core; synthesis shares the top bit with the binary count"

[[crossing]]
scheme = "qualified"
from = ["u_fifo/g_entry*"]
reason = "link FIFO words are written on clk_core and read on clk_link only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["part_request"]
reason = "the lane reset request, a clk_core register held until the link side answers, enters a two-flop synchronizer on clk_link"

[[crossing]]
scheme = "synchroniser"
from = ["u_gearbox/flush"]
reason = "the gearbox's flush state, a clk_link register, returns through a two-flop synchronizer on clk_core to hold the framer in reset"

[[crossing]]
scheme = "synchroniser"
from = ["link_lr"]
reason = "the scheduler's link reset request, a clk_core register at the top, enters a two-flop synchronizer on clk_link"

# TEST LOGIC

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after floorplan and the chains are stitched after placement"

# PORT BUDGETS
# Inputs reach a register within a few gates and outputs leave one, so the top keeps most of each period.

[[timing.port]]
name = ["desc_*", "rd_data*", "abort_req", "link_lr", "rst_part_n", "scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["rd_en", "rd_addr*", "rd_bank*", "sent", "abort_ack", "credit_edge", "credit_level", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["link_data*", "link_k", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0
