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
