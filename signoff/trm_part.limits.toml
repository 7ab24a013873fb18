# Elver-TRM partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                       # twice the planned 15,000 cells of one partition

[limits]
ir_drop_pct = 2.0                   # the partition's share of 3% per rail; the top holds 1.0%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: 103 MHz core in func, 25 MHz scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Outline at 54% starting utilization, declared at RTL freeze: 1,619.04 x 941.22 um
[[goal]]
figure = "die_area_um2"
max = 1523873
