# Ventnor-AGU with both functional ECOs, judged against the base revision's limits

include = "signoff/ventnor_agu.limits.toml"
design = "build/eco/design.json"
related_clocks = [["clk", "axi_clk"]]

# The timing audits of the routed block took more than 60 minutes a mode (run P14)
patience = 6

# The edited database by default; -D stage=... judges an earlier one
[vars]
stage = "6_final"

# Resynthesis of the patched RTL for equivalence, then the ECO scripts' databases
[files]
synth = "build/ventnor_agu_eco/1_synth.v"
odb = "build/ventnor_agu_eco/$stage.odb"
gds = "build/ventnor_agu_eco/6_final.gds"

# Ports, pins, outline and clock tree as the base routed them. The four new
# flops join existing clock leaves, so they are the only new sinks. The
# frozen table has no item for the macros and the supply wiring, and the
# grid's layers carry the new wires, so scripts/check_revision.tcl compares
# every macro's place and every supply net's wiring with the base.
[frozen]
start = "build/ventnor_agu/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["arbiter.loss_count*", "arbiter.starve_mask*"]
reason = "the ECOs add the starvation count and mask flops on existing clock leaves and move at most 300 instances"

[[mode]]
name = "func"
sdc = ["constraints/ventnor_agu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ventnor_agu.shift.sdc"]

# Only CTRL stores write data, in its low byte
[[allow]]
what = "unread_input"
names = ["axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "CTRL keeps bits 3:0 under wstrb[0]; FLUSH and counter writes act whatever their data and strobes"

# The block answers OKAY (0b00) or SLVERR (0b10) only
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR, whose low bits are both 0"

# The platform's model has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement, and the ECO's flops join those chains"

# Port environment and the budgets that the functional table leaves open
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan shift: scan pins at half the 10 ns shift period, the rest as in functional mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "iss_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rbus*"
modes = ["shift"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = "dc_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "sq_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# Issue to cache latency, measured by the testbench on uncontended loads
[[goal]]
figure = "bench_issue_latency"
max = 5

# Instances of the base that the two ECOs may move together
[[goal]]
figure = "cells_moved"
max = 300
