# vtx_chip, the top level with the pad ring
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                     # ceiling: twice the planned 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                 # share of the 3% per rail; each lane keeps 1.0%

[routing]
top_supply_layer = "TopMetal2"    # grid on TopMetal1 and TopMetal2
# The chip sets no top_layer, because the routing check counts port pins and the chip's ports are
# its bond pads, whose pins reach TopMetal2. The flow's routing layers and the project's own
# routed-layer check hold signal routing to Metal1 to Metal5. The lane keeps top_layer.

[decks]
density = true                    # the chip is filled

[timing]
max_delay_ns = 8.695              # bound on any crossing or asynchronous input: one clk_core period

# CLOCKS

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695                 # 115 MHz
uncertainty_ns = [0.05, 0.261]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 15.384                # 65 MHz, forwarded with the pixel bus
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = ["clk_link", "clk_link_fwd"]
modes = ["func"]
period_ns = 10.0                  # 100 MHz board reference, forwarded out
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                  # scan shift, 25 MHz, every domain from the core clock pad
uncertainty_ns = [0.05, 1.2]

# PORTS

# Pixel bus: valid from 3.0 ns before to 2.0 ns after the clk_pix edge at the pins
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [2.0, 12.384]
against = "pin"

# Link outputs: 2.0 ns setup and 1.0 ns hold at the serializer, plus 0.4 ns board skew each way, against clk_link_fwd
[[timing.port]]
name = ["link_data*", "link_k*"]
modes = ["func"]
output_ns = [-1.4, 2.4]
against = "pin"
load_ff = 10000.0

# Scan shift at the tester: inputs held 10% and valid 40% of the period after the edge, outputs valid 40% before the next edge
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [10.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

# Board drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# GOALS

[[goal]]
figure = "bench_two_link_fps"     # sustained frame rate over two links, from the workload run
min = 60.0

[[goal]]
figure = "die_area_um2"           # outline fixed at RTL freeze, a 3,200 um square set by the pad ring
max = 10240000.0
