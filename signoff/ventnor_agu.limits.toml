# Ventnor-AGU sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3
# The micro-tag macro has a typical timing view only. The kit's own cells slow by at least
# 1.34 from TT to SS (LVT buffers; LVT flops 1.40, SRAM-threshold cells 1.50 to 1.65), and
# the 5% OCV comes on top: 1.34 x 1.05 = 1.41.
typical_view_derate_percent = 41

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Issue links, register-read operands
[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.5]

# Result buses
[[timing.port]]
name = "rbus*"
modes = ["func"]
input_ns = [0.0, 0.61]

# Cache: fill and verify in, load requests out
[[timing.port]]
name = "dc_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

# Store queue
[[timing.port]]
name = "sq_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# AXI4-Lite
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# Sustained bank-uniform load rate
[[goal]]
figure = "bench_load_rate"
min = 3.0

# Outline fixed at RTL freeze: die 205.74 x 105.03 um
[[goal]]
figure = "die_area_um2"
max = 21609
