# Matrix engine sign-off
include = "signoff/mxe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mxe.v"
def = "build/flow/results/asap7/mxe/base/6_final.def"
gds = "build/flow/results/asap7/mxe/base/6_final.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/mxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_shift.sdc"]

# Reference and coefficient buffers
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low"
