# Elver-TRM top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                       # twice the planned 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                   # the top's share of 3% per rail; partitions hold 2.0%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks: 103 MHz core and 65 MHz display in func, 25 MHz scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_disp"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Ports in func
[[timing.port]]
name = "stamp_*"                    # west edge, adjacent scan converter
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "pix_*"                      # east edge, distant compositor
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
load_ff = 20

[[timing.port]]
name = "bist_*"                     # south edge, on-chip memory test controller
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_*"                     # south edge, held or idle in func
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# Clock ports, driven from the chip's clock network
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

# Ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Measured results of the testbench
[[goal]]
figure = "bench_frame_clocks"       # FIGURE frame_clocks: one full-plane readout under full stamping
max = 65536

[[goal]]
figure = "bench_max_stamp_latency"  # FIGURE stamp_latency: stamp accepted to macro write, uncontended
max = 8

[[goal]]
figure = "bench_max_readout_latency" # FIGURE readout_latency: word issue to FIFO input, uncontended
max = 9

# Outline at 54% starting utilization, declared at RTL freeze: 3,590.88 x 1,992.06 um
[[goal]]
figure = "die_area_um2"
max = 7153249
