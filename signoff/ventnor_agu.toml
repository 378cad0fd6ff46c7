# Ventnor-AGU sign-off, as implemented

include = "signoff/ventnor_agu.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/ventnor_agu/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/ventnor_agu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ventnor_agu.shift.sdc"]

# The platform's model has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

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
