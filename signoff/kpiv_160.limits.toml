# Kakariki-PIV correlation engine, 160 MHz grade, one flat block

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 cells, doubled as a ceiling
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, the divided AXI clock first; setup uncertainty 3% of
# each period
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets in ns as at 137.5 MHz: the interconnect and the output packer
# do not get faster with the block

# DMA write port, interconnect adjacent
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# vector stream and interrupt, output packer across the die
[[timing.port]]
name = ["vec_*", "irq"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite on the divided clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload, cycles per vector per pass
[[goal]]
figure = "bench_cycles_per_vector"
max = 870

# outline of release 1.2: the L's bounding box, 1,908.48 by 1,908.90 um
[[goal]]
figure = "die_area_um2"
max = 3643100

# power at the workload, at least 10% below the 105.0 mW of release 2.2
[[goal]]
figure = "power_mw"
max = 94.5
