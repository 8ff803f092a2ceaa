# vtx_lane, the hardened lane partition (four instances)
kind = "block"
kit = "ihp-sg13g2"
cells = 9000                      # ceiling: twice the planned 4,500 cells of one lane

[limits]
ir_drop_pct = 1.0                 # share of the 3% per rail; the top keeps 2.0%

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5

[timing]
max_delay_ns = 8.695              # bound on any crossing or asynchronous input: one clk_core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695                 # 115 MHz
uncertainty_ns = [0.05, 0.261]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 10.0                  # 100 MHz board reference
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                  # scan shift, 25 MHz, every domain from the core clock pad
uncertainty_ns = [0.05, 1.2]
